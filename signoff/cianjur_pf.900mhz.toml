# Cianjur-PF sign-off settings of the 900 MHz steppings: the base, B0 and B1
include = ["signoff/cianjur_pf.limits.toml", "signoff/cianjur_pf.common.toml"]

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
