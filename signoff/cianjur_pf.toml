include = "signoff/cianjur_pf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cianjur_pf.v"
def = "build/flow/results/asap7/cianjur_pf/base/6_final.def"
gds = "build/flow/results/asap7/cianjur_pf/base/6_final.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# Resets in function
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Each reset is asserted at its pin and released through its own two-flop synchronizer."

# Resets in test
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset is a synchronous input from the tester."

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_reg_port.ack_level"]
reason = "The four-phase request and acknowledge levels each pass a two-flop synchronizer."

# Register port words
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_word", "u_reg_port.held_wdata", "u_reg_port.read_hold"]
reason = "The access and its read data are held until the synchronized request or acknowledge takes them."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*", "scan_reg_out", "scan_in*", "scan_reg_in"]
stage = "layout"
reason = "The layout flow swaps in the scan flops and stitches the chains; the RTL declares the scan ports with outputs tied low."

[power]
mode = "func"
workload = "test=workload"
