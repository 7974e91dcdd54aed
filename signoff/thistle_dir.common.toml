# Macros, modes, scan, allowances and crossings of thistle_dir, shared by release 1.0 and ECO 1

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["rsp_data[41]", "rsp_data[47]", "inv_data[300]"]
reason = "top bit of the 5-bit pending-entry fields, which hold indices up to PEND_DEPTH - 1 for depths of 16 to 30; at the built depth of 16 it is always 0"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave starts a transfer on NONSEQ or SEQ and treats IDLE and BUSY alike, so htrans[1] alone decides"

[[crossing]]
scheme = "synchroniser"
from = ["ahb.request", "bridge.acknowledge"]
reason = "request and acknowledge levels of the four-phase bridge, each through two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.sync.first", "core_reset_ahb_sync.sync.first"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is synchronized into clk, and into hclk for the bridge's AHB side"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["ahb_reset_sync.sync.first", "ahb_reset_core_sync.sync.first"]
modes = ["func"]
reason = "the AHB reset pin is asynchronous and is synchronized into hclk, and into clk for the bridge's core side"

[[crossing]]
scheme = "qualified"
from = ["ahb.request_address", "ahb.request_data", "ahb.request_write"]
reason = "held by the front end while the request level is high; the core takes them only once that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["bridge.response_data", "bridge.response_error"]
reason = "held by the core while the acknowledge level is high; the front end takes them only once that level has passed its synchronizer"
