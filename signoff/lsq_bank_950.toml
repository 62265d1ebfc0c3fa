include = "signoff/lsq_bank_950.limits.toml"
name = "lsq_bank_950"
# the partition at the grade's period, made by make grade-designs
design = "build/designs/lsq_bank_950.json"

[vars]
# the ECO reads this level's extraction of its routed database before the final one exists
layout = "final/lsq_bank"

# the partition of the 950 MHz grade, laid out once and placed eight times
[files]
synth = "build/lsq_bank_950/a/synth/lsq_bank.v"
def = "build/lsq_bank_950/a/$layout.def"
gds = "build/lsq_bank_950/a/final/lsq_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_bank_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_bank_950.sdc"]

# the 900 MHz partition's budgets at their share of the 950 MHz cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.616]
output_ns = [0.0, 0.664]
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
