# Cianjur-PF C1 sign-off, the 1.0 GHz grade at less power
include = ["signoff/cianjur_pf_c1.limits.toml", "signoff/cianjur_pf.common.toml"]
design = "build/c1/design.json"

[files]
synth = "build/c1/synth/cianjur_pf.v"
def = "build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def"
gds = "build/c1/flow/results/asap7/cianjur_pf/c1/6_final.gds"

# Modes, functional first, each read after the budget file
[[mode]]
name = "func"
sdc = ["constraints/c0/budgets.sdc", "constraints/c0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/c0/budgets.sdc", "constraints/c0/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/c0/budgets.sdc", "constraints/c0/capture.sdc"]

[[mode]]
name = "at_speed"
sdc = ["constraints/c0/budgets.sdc", "constraints/c0/at_speed.sdc"]

# C1's RTL against C0's, side by side on random traffic with equal ports; make c1-side writes C0's renamed copy
[[extra_bench]]
top = "side_by_side_tb"
files = ["build/c1/side/c0_cianjur_pf.sv", "c1/side_by_side_tb.sv"]
plusargs = ["+seed=1 +cycles=50000", "+seed=2 +cycles=50000"]
timescale = "1ns/1ps"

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
modes = ["shift", "capture", "at_speed"]
reason = "test_mode bypasses the reset synchronizers. In shift and capture each reset is then a synchronous input from the tester, and in at-speed capture the tester holds both inactive from load to unload."

# Second-review fix taken out of the RTL, then the B0, B1, C0 and C1 copies made from it
[[fault]]
patch = "tests/cases/faults/learner_hold.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# The base's and B1's faults carried into C1's gated RTL, as C1 patches after its own, since C1's gates rewrite their lines
[[fault]]
patch = "tests/cases/faults/c1_filter_age.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/c1_pointer_array.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/c1_b1_without_fix.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# The acknowledge level following the request during a core reset
[[fault]]
patch = "tests/cases/faults/b1_ack_unheld.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# The register port reset no longer clearing the request, which alone flushes the synchronizer
[[fault]]
patch = "tests/cases/faults/b1_request_unreset.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# reg_ack held through a port reset while the request stays high
[[fault]]
patch = "tests/cases/faults/port_reset_keeps_ack.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# C1's own gating: each queue entry's gate opened by the next entry's write
[[fault]]
patch = "tests/cases/faults/c1_queue_gate_neighbour.patch"
build = "make --no-print-directory c1-rtl"
fails = "bench"

# Own checks on a planted input. Each command runs the check's script on the planted file, since a make
# target would rebuild the layout in the copy. The four-state check runs through make, which holds the
# simulator's command, on a target that builds nothing but the cell models.
# Scan enable of one flop cut
[[fault]]
name = "scan_shift_enable_cut"
build = "sed -i -E -f tests/cases/checks/scan_enable_cut.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"
command = '''
mkdir -p build/c1/checks/faults
python3 checks/cell_models.py --out build/c1/checks/faults/cells.v \
  --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_{{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_211120.lib.gz,INVBUF_{RVT,LVT,SLVT}_TT_nldm_220122.lib.gz,SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib}
python3 checks/scan_shift.py --netlist build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --cells build/c1/checks/faults/cells.v \
  --macros macros/fakeram7_128x64.sv macros/fakeregfile_64x64.sv --bench checks/scan_shift_tb.sv --threads 4 \
  --out build/c1/checks/faults/scan_shift
'''
says = "bits wrong"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"]

# Queue occupancy taken out of reset in C1's RTL copy
[[fault]]
name = "four_state_queue_unreset"
build = "patch -s -p1 -d build/c1 < tests/cases/checks/queue_without_reset.patch"
command = "make --no-print-directory check-four-state BUILD=build/c1 VARIANT=c1 DESIGN=build/c1/design.json CHECK_PERIOD_NS=1.000"
says = "pf_valid x"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"]

# SRAM of correlation way 0 clocked from the clk port, ahead of the tree
[[fault]]
name = "clock_tree_sram_from_root"
build = "sed -i -E -f tests/cases/checks/sram_clock_from_root.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"
command = '''
python3 checks/clock_tree.py --netlist build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v \
  --spef build/c1/flow/results/asap7/cianjur_pf/c1/6_final.spef --lib-dir $FLOW_HOME/platforms/asap7/lib/NLDM \
  --groups "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz" "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz" \
  "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz" "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib" \
  "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz" \
  --macros $FLOW_HOME/platforms/asap7/lib/NLDM/{fakeram7_128x64,fakeregfile_64x64}.lib --script checks/clock_tree.tcl \
  --period-ns 1.000 --out build/c1/checks/faults/clock_tree
'''
says = "clock tree: SS skew"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v", "build/c1/flow/results/asap7/cianjur_pf/c1/6_final.spef"]

# AO and OA cells turned to SLVT
[[fault]]
name = "slvt_swap"
build = "sed -i -E -f tests/cases/checks/slvt_swap.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"
command = "python3 checks/slvt.py --netlist build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"
says = "FAIL check-slvt"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"]

# Pin of pf_valid moved to the west edge
[[fault]]
name = "outline_pin_moved_west"
build = "sed -i -E -f tests/cases/checks/pin_moved_west.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def"
command = '''
mkdir -p build/c1/checks/faults
python3 flow/check_floorplan.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --config flow/config.mk c0/config.mk c1/config.mk \
  --floorplan build/c1/flow/floorplan.json --way-orientations FN FN FN FN N N N N > build/c1/checks/faults/floorplan.log || true
python3 checks/outline.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def --floorplan-log build/c1/checks/faults/floorplan.log
'''
says = "outline: pin edges failed"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def"]

# Synthesized netlist grown by 400 flops, past the outline rule
[[fault]]
name = "outline_rule_grown_netlist"
build = "python3 tests/cases/floorplan/grown_netlist.py --netlist build/c1/synth/cianjur_pf.v --flops 400 --out build/c1/synth/grown.v && mv build/c1/synth/grown.v build/c1/synth/cianjur_pf.v"
command = '''
mkdir -p build/c1/checks/faults
python3 flow/check_floorplan.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --config flow/config.mk c0/config.mk c1/config.mk \
  --floorplan build/c1/flow/floorplan.json --way-orientations FN FN FN FN N N N N > build/c1/checks/faults/floorplan.log || true
python3 checks/outline.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def --floorplan-log build/c1/checks/faults/floorplan.log \
  --netlist build/c1/synth/cianjur_pf.v --rule-out build/c1/checks/faults/outline_rule \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef
'''
says = "outline: rule: the outline generator stopped"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def", "build/c1/synth/cianjur_pf.v"]

# Placed layout less one spare NAND2
[[fault]]
name = "spares_placed_missing_nand2"
build = "grep -v -F -f tests/cases/floorplan/missing_spare.txt build/c1/flow/placed.def > build/c1/flow/planted.def; mv build/c1/flow/planted.def build/c1/flow/placed.def"
command = '''
mkdir -p build/c1/checks/faults
python3 flow/check_floorplan.py --def build/c1/flow/placed.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --config flow/config.mk c0/config.mk c1/config.mk \
  --floorplan build/c1/flow/floorplan.json --way-orientations FN FN FN FN N N N N > build/c1/checks/faults/floorplan_placed.log || true
python3 checks/spares.py --netlist build/c1/flow/results/asap7/cianjur_pf/c1/3_place.v \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --floorplan-log build/c1/checks/faults/floorplan_placed.log \
  --name check-spares-placed
'''
says = "spares: spare distances failed"
needs = ["build/c1/flow/placed.def", "build/c1/flow/results/asap7/cianjur_pf/c1/3_place.v"]

# Spare flop of the final layout out of its chain
[[fault]]
name = "spares_flop_unlinked"
build = "sed -i -E -f tests/cases/checks/spare_flop_unlinked.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"
command = '''
mkdir -p build/c1/checks/faults
python3 flow/check_floorplan.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --config flow/config.mk c0/config.mk c1/config.mk \
  --floorplan build/c1/flow/floorplan.json --way-orientations FN FN FN FN N N N N > build/c1/checks/faults/floorplan.log || true
python3 checks/spares.py --netlist build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v \
  --chains build/c1/flow/reports/asap7/cianjur_pf/c1/scan_chains.txt --floorplan-log build/c1/checks/faults/floorplan.log
'''
says = "spare_flop_1_1 is not linked into a chain"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def", "build/c1/flow/results/asap7/cianjur_pf/c1/6_final.v"]

# Pin of pf_valid put on M6, a layer that the floorplan allows but the base does not use for it
[[fault]]
name = "pins_layer_changed"
build = "sed -i -E -f tests/cases/checks/pin_layer_changed.sed build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def"
command = "python3 checks/pins.py --def build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def --base build/flow/results/asap7/cianjur_pf/base/6_final.def"
says = "pins: layers: pf_valid on M6"
needs = ["build/c1/flow/results/asap7/cianjur_pf/c1/6_final.def", "build/flow/results/asap7/cianjur_pf/base/6_final.def"]

# C1's RTL with the fill beat's gate narrowed to fills that look up, run beside C0's RTL
[[fault]]
name = "side_by_side_beat_gate_narrowed"
build = "patch -s -p1 -d build/c1 < tests/cases/side_by_side/beat_gate_narrowed.patch"
command = "make --no-print-directory c1-side-by-side"
says = "FAIL c1-side-by-side: BENCH FAIL"
needs = ["build/c1/side/c0_cianjur_pf.sv"]

# C1's RTL with queue entry 1's gate opened by entry 0's write, proved against C0's RTL
[[fault]]
name = "equiv_queue_entry_gate"
build = "patch -s -p1 -d build/c1 < tests/cases/c1_equiv/queue_entry_gate.patch"
command = "make --no-print-directory c1-equiv"
says = "FAIL c1-equiv: C1's netlist is not proved equal to C0 with C1's lane gates"

# The same RTL, proved against C0's RTL register by register
[[fault]]
name = "equiv_registers_queue_entry_gate"
build = "patch -s -p1 -d build/c1 < tests/cases/c1_equiv/queue_entry_gate.patch"
command = "make --no-print-directory c1-equiv-registers"
says = "FAIL c1-equiv-registers: C1's RTL is not proved equal to C0's with C1's lane gates"
