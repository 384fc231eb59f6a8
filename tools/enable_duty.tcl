# Register enables of C0's RTL

set out $::env(DUTY_OUT)

# Read the cells that the clock-gate and macro wrappers instantiate
foreach lib $::env(DUTY_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(DUTY_THREADS)

# Keep every register as written, so that each keeps its RTL name
set_register_policy keep
set_keep_registers

# Read and link the RTL
set includes {}
foreach dir $::env(DUTY_INCLUDES) {
  lappend includes -include $dir
}
read_rtl -top $::env(DUTY_TOP) -parameter LANES=$::env(DUTY_LANES) {*}$includes {*}$::env(DUTY_FILES)
link_design $::env(DUTY_TOP)

# Stop after word-level optimization, where each register is one process with its load enable
synthesize -stop_after wopt -dump wopt=$out/registers.v
