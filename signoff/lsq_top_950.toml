include = "signoff/lsq_top_950.limits.toml"
name = "lsq_top_950"
# the design and bench at the grade's period, made by make grade-designs
design = "build/designs/lsq_top_950.json"

[vars]
# the ECO reads this level's extraction of its routed database before the final one exists
layout = "final/lsq_top"

# the 950 MHz grade in revision b's outline, with revision b's pins
[files]
synth = "build/lsq_top_950/b/synth/lsq_top.v"
def = "build/lsq_top_950/b/$layout.def"
gds = "build/lsq_top_950/b/final/lsq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsq_top_950.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsq_top_950.sdc"]

# Shift mode keeps the grade's mission budgets, and the scan ports keep the
# 900 MHz design's 200 ps in both modes.
[[timing.port]]
name = "ldi*"
modes = ["shift"]
input_ns = [0.0, 0.683]

[[timing.port]]
name = "sti*"
modes = ["shift"]
input_ns = [0.0, 0.474]

[[timing.port]]
name = "rob_*"
modes = ["shift"]
input_ns = [0.0, 0.422]

[[timing.port]]
name = "ldv*"
modes = ["shift"]
output_ns = [0.0, 0.683]

[[timing.port]]
name = "stv*"
modes = ["shift"]
output_ns = [0.0, 0.683]

[[timing.port]]
name = "fwd*"
modes = ["shift"]
output_ns = [0.0, 0.526]

[[timing.port]]
name = "viol*"
modes = ["shift"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# the tester drives each reset on its own clock in shift mode
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# one hardened partition, placed eight times
[[macro]]
name = "lsq_bank"
lef = "build/lsq_bank_950/a/abstract/lsq_bank.lef"
gds = "build/lsq_bank_950/a/final/lsq_bank.gds"
lib = { slow = "build/lsq_bank_950/a/abstract/lsq_bank_slow.lib", typical = "build/lsq_bank_950/a/abstract/lsq_bank_typical.lib", fast = "build/lsq_bank_950/a/abstract/lsq_bank_fast.lib" }
report = "build/signoff/lsq_bank_950/report.json"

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
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "clears u_core_reset_sync at once and is released through it on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_apb_sync.*"]
modes = ["func"]
reason = "the APB side, which the core reset does not clear, takes the pin as a level through u_core_reset_apb_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.*"]
modes = ["func"]
reason = "clears u_apb_reset_sync at once and is released through it on apb_clk"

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
from = ["u_apb.request_write$*", "u_apb.request_index*", "u_apb.request_data"]
reason = "held from the rise of the request until its acknowledge is seen, and read by the core only behind u_csr.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data*"]
reason = "loaded by its clock gate when the core serves a request and held until the next one, and read by the APB side only behind u_apb.u_acknowledge_sync"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "ldi0_addr[0]", "ldi0_addr[1]", "ldi0_addr[2]", "ldi1_addr[0]", "ldi1_addr[1]", "ldi1_addr[2]", "ldi2_addr[0]", "ldi2_addr[1]", "ldi2_addr[2]", "sti0_addr[0]", "sti0_addr[1]", "sti0_addr[2]", "sti1_addr[0]", "sti1_addr[1]", "sti1_addr[2]"]
reason = "the byte offset within the granule is named by the mask, APB addresses are word aligned, and CTRL holds two bits"
