include = "signoff/lsq_top.limits.toml"
name = "lsq_top-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/lsq_top/$rev/synth/lsq_top.v"
def = "build/lsq_top/$rev/final/lsq_top.def"
gds = "build/lsq_top/$rev/final/lsq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top.sdc"]

# Shift mode keeps the mission budgets, and the scan ports get a fifth of
# the mission cycle in both modes.
[[timing.port]]
name = "ldi*"
modes = ["shift"]
input_ns = [0.0, 0.720]

[[timing.port]]
name = "sti*"
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rob_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ldv*"
modes = ["shift"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "stv*"
modes = ["shift"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "fwd*"
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "viol*"
modes = ["shift"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# one hardened partition, placed eight times
[[macro]]
name = "lsq_bank"
lef = "build/lsq_bank/$rev/abstract/lsq_bank.lef"
gds = "build/lsq_bank/$rev/final/lsq_bank.gds"
lib = { slow = "build/lsq_bank/$rev/abstract/lsq_bank_slow.lib", typical = "build/lsq_bank/$rev/abstract/lsq_bank_typical.lib", fast = "build/lsq_bank/$rev/abstract/lsq_bank_fast.lib" }
report = "build/signoff/lsq_bank-$rev/report.json"

# the kit's model of the register files is single-port and ORs writes
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester drives both pins as synchronous resets"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_core_reset_sync on core_clk and u_core_reset_apb_sync on apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_apb_reset_sync on apb_clk"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*"]
reason = "four-phase request from the APB side, taken by u_csr.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge$*"]
reason = "four-phase acknowledge from the core side, taken by u_apb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write$*", "u_apb.request_index*", "u_apb.request_data$*"]
reason = "held from the rise of the request until its acknowledge is seen, and read by the core only behind u_csr.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data*"]
reason = "loaded by its clock gate when the core serves a request and held until the next one, and read by the APB side only behind u_apb.u_acknowledge_sync"
