include = "signoff/lsq_bank.limits.toml"
name = "lsq_bank-$rev"
design = "designs/lsq_bank.json"

[vars]
rev = "a"
# the ECO reads this level's extraction of its routed database before the final one exists
layout = "final/lsq_bank"

# one partition layout, built as revision a, serves both revisions
[files]
synth = "build/lsq_bank/a/synth/lsq_bank.v"
def = "build/lsq_bank/a/$layout.def"
gds = "build/lsq_bank/a/final/lsq_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_bank.sdc"]

# budgets derived in the partition's constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the kit's model of the register files is single-port and ORs writes
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"
