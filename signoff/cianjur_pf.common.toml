# Cianjur-PF sign-off settings of every stepping

# Kind and kit as the limits give them, so that this file also validates on its own
kind = "block"
kit = "asap7"

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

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

# Workload power, fed where the core's M9 grid lands on the M8 supply straps.
# The core's M9 straps are taken one of each net every 21.6 um, VDD from x = 10.8 um and VSS from x = 21.6 um.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M8", 10.8, 9.36], ["M8", 32.4, 9.36], ["M8", 54.0, 9.36], ["M8", 75.6, 9.36], ["M8", 97.2, 9.36], ["M8", 118.8, 9.36], ["M8", 140.4, 9.36], ["M8", 162.0, 9.36],
  ["M8", 10.8, 30.96], ["M8", 32.4, 30.96], ["M8", 54.0, 30.96], ["M8", 75.6, 30.96], ["M8", 97.2, 30.96], ["M8", 118.8, 30.96], ["M8", 140.4, 30.96], ["M8", 162.0, 30.96],
  ["M8", 10.8, 52.56], ["M8", 32.4, 52.56], ["M8", 54.0, 52.56], ["M8", 75.6, 52.56], ["M8", 97.2, 52.56], ["M8", 118.8, 52.56], ["M8", 140.4, 52.56], ["M8", 162.0, 52.56],
  ["M8", 10.8, 74.16], ["M8", 32.4, 74.16], ["M8", 54.0, 74.16], ["M8", 75.6, 74.16], ["M8", 97.2, 74.16], ["M8", 118.8, 74.16], ["M8", 140.4, 74.16], ["M8", 162.0, 74.16],
  ["M8", 10.8, 95.76], ["M8", 32.4, 95.76], ["M8", 54.0, 95.76], ["M8", 75.6, 95.76], ["M8", 97.2, 95.76], ["M8", 118.8, 95.76], ["M8", 140.4, 95.76], ["M8", 162.0, 95.76],
]
sources.VSS = [
  ["M8", 21.6, 6.16], ["M8", 43.2, 6.16], ["M8", 64.8, 6.16], ["M8", 86.4, 6.16], ["M8", 108.0, 6.16], ["M8", 129.6, 6.16], ["M8", 151.2, 6.16], ["M8", 172.8, 6.16],
  ["M8", 21.6, 27.76], ["M8", 43.2, 27.76], ["M8", 64.8, 27.76], ["M8", 86.4, 27.76], ["M8", 108.0, 27.76], ["M8", 129.6, 27.76], ["M8", 151.2, 27.76], ["M8", 172.8, 27.76],
  ["M8", 21.6, 49.36], ["M8", 43.2, 49.36], ["M8", 64.8, 49.36], ["M8", 86.4, 49.36], ["M8", 108.0, 49.36], ["M8", 129.6, 49.36], ["M8", 151.2, 49.36], ["M8", 172.8, 49.36],
  ["M8", 21.6, 70.96], ["M8", 43.2, 70.96], ["M8", 64.8, 70.96], ["M8", 86.4, 70.96], ["M8", 108.0, 70.96], ["M8", 129.6, 70.96], ["M8", 151.2, 70.96], ["M8", 172.8, 70.96],
  ["M8", 21.6, 92.56], ["M8", 43.2, 92.56], ["M8", 64.8, 92.56], ["M8", 86.4, 92.56], ["M8", 108.0, 92.56], ["M8", 129.6, 92.56], ["M8", 151.2, 92.56], ["M8", 172.8, 92.56],
]

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["ret0_pc[0]", "ret0_pc[1]", "ret1_pc[0]", "ret1_pc[1]", "miss_pc[0]", "miss_pc[1]"]
reason = "The PC hash starts at bit 2, since instructions are four-byte aligned."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Registers are 32-bit words and the interface ignores the byte offset."

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No writable field lies above bit 15, and a write to a counter clears it whatever the data."
