# Triglav-BFD sign-off configuration

include = ["signoff/triglav_bfd.limits.toml", "signoff/triglav_bfd-$power.limits.toml", "signoff/triglav_bfd-sources.toml"]
name = "triglav_bfd-$power"
design = "design.json"

# About 170,000 cells after routing: every tool gets four times its usual time
patience = 4

# Scan clocks are one related group from the test controller
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
power = "func"
# The layout judged: the flow's own final database (base) or the timing ECO's (eco)
flow_variant = "base"

[files]
synth = "build/flow/results/asap7/triglav_bfd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/triglav_bfd/$flow_variant/6_final.odb"
gds = "build/flow/results/asap7/triglav_bfd/$flow_variant/6_final.gds"

# Kit macro with the project's own behavioural model
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The scan_enable change between load and capture, against the scan clocks
[[mode]]
name = "scan_enable"
sdc = ["constraints/scan_enable.sdc"]

# The specification's scan clock limits, for the mode above as for shift and capture
[[timing.clock]]
name = ["scan_clk*"]
modes = ["scan_enable"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan added by the back end
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplanning and global placement"

# Register write data bits that no register has
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in bits 13 to 15 or 29 to 31, and writes to unlisted bits are ignored (interface, Registers)"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_start_sender.req", "u_register_port.u_bist_sender.req", "u_register_port.snapshot_req_q", "u_register_port.u_start_receiver.ack", "u_register_port.u_bist_receiver.ack", "u_register_port.u_snapshot_receiver.ack", "u_register_port.core_status_q", "u_register_port.event_toggle_q", "u_core_reset_sync.reset", "u_reg_reset_sync.reset"]
reason = "handshake requests and acknowledges, status levels, event toggles and the synchronized core and register port resets, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.start_format", "u_register_port.snapshot_q"]
reason = "the START format and the status snapshot, held across their four-phase handshakes"

# Memory faults that the BIST must find
[[fault]]
patch = "tests/faults/sram_stuck_at.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_transition.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_address_decoder.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sram_coupling.patch"
fails = "bench"
