# Campobasso-DPD 491.52 Msample/s grade sign-off settings: modes, macro models, scan, ports and crossings

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpd_491_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dpd_scan_shift.sdc"]

# Macro models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement; scan_en is 0 in functional mode"

# Lockup latches in the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from the hclk tree to the core tree does so through a DLLx1 lockup, open while the launching clock is low"

# The fabric releases hresetn on hclk, so it is budgeted like the AHB-Lite inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.250]

# AHB-Lite slaves treat IDLE like BUSY and SEQ like NONSEQ
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells IDLE from BUSY and NONSEQ from SEQ, which a slave without bursts answers alike"

# scan_in carries no functional data; scan_en = 0 deselects the SI pins it reaches. A quarter of a
# clk_core period leaves room for the hold delay cells that scan shift needs at the chain heads.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.127]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset_sync.reset_out", "u_clock_reset.u_core_reset_sync.stage"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["slot_strobe"]
to = ["u_capture.u_sync.stage"]
reason = "the slot strobe comes from outside, unrelated to any clock, and is held for at least four slots"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_ack", "u_capture.capture_arm_blocked", "u_capture.capture_armed", "u_capture.capture_done", "u_capture.capture_running", "u_clock_reset.rst_core", "u_command.command_ack", "u_control.capture_arm", "u_control.capture_request", "u_control.capture_trigger", "u_control.command_request", "u_datapath.activation_pending", "u_datapath.active_bank", "u_datapath.active_set", "u_datapath.active_valid"]
reason = "handshake requests and acknowledges, the arm and trigger requests, the arm block, status flags and the core reset flag between hclk and the core clocks; the active bank and set change only while BUSY, and are taken after two equal samples"

[[crossing]]
scheme = "qualified"
from = ["u_control.g_line[*].word", "u_control.command_fields"]
reason = "the line buffer and command fields are held from the request until its acknowledge has fallen; the core acts on them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_datapath.boundary_slot", "u_datapath.coef_rdata", "u_command.command_error"]
reason = "the core holds the boundary, read word and error while its acknowledge is high; the hclk side takes them after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_capture.capture_slot", "u_capture.capture_error", "u_capture.capture_data"]
reason = "the capture holds its start slot while running or done, and its read word and error while its acknowledge is high; the hclk side takes them after the synchronized flag"

[[crossing]]
scheme = "qualified"
from = ["u_control.address"]
reason = "the capture read address is held from the request until its acknowledge has fallen; the capture reads only after the synchronized request"
