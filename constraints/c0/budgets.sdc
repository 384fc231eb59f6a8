# Cianjur-PF C0, the 1.0 GHz grade: the clock periods and port budgets that every C0 mode derives its figures from.
# Read before the mode's own file, in the same session. Times are in ps, as the cell libraries count them.

# Core clock at 1.0 GHz; register port clock and the tester's scan clock at 100 MHz
set c0_core_period     1000.0
set c0_register_period 10000.0
set c0_test_period     10000.0

# Clock uncertainty, the same at every speed grade
set c0_setup_uncertainty 35.0
set c0_hold_uncertainty  10.0

# Functional port budgets as shares of the core period, which the neighbouring partitions close to
set c0_retire_input   [expr {0.40 * $c0_core_period}]
set c0_north_input    [expr {0.50 * $c0_core_period}]
set c0_credit_input   [expr {0.50 * $c0_core_period}]
set c0_request_output [expr {0.45 * $c0_core_period}]
set c0_test_input     [expr {0.50 * $c0_core_period}]
set c0_test_output    [expr {0.45 * $c0_core_period}]

# Register port budgets, 40% of its own period, which C0 leaves as they are
set c0_register_input  [expr {0.40 * $c0_register_period}]
set c0_register_output [expr {0.40 * $c0_register_period}]

# Scan shift and capture budgets, 30% of the tester's period
set c0_scan_input  [expr {0.30 * $c0_test_period}]
set c0_scan_output [expr {0.30 * $c0_test_period}]

# Resets and clock crossings are bounded to one core cycle in function and at-speed capture,
# and to one tester cycle in shift and capture
set c0_core_bound [expr {$c0_core_period}]
set c0_test_bound [expr {$c0_test_period}]
