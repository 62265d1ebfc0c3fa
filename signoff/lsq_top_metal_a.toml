# The change in metal keeps request_data[1] in a spare flop of this
# revision's layout. Only that flop is named, because every unused spare flop
# has its clock tied and a pattern would take a later spare on apb_clk too.
[[crossing]]
scheme = "qualified"
from = ["spare_56_flop_0"]
reason = "request_data[1] of the change, loaded with request_data[0] and held like it from the rise of the request until its acknowledge is seen, and read by the core only behind u_csr.u_request_sync"
