include = "signoff/cianjur_pf.900mhz.toml"
design = "build/b1/design.json"

[files]
synth = "build/b1/synth/cianjur_pf.v"
def = "build/flow/results/asap7/cianjur_pf/b1/6_final.def"
gds = "build/flow/results/asap7/cianjur_pf/b1/6_final.gds"

# B1 is a metal-only change of the routed B0
[frozen]
start = "build/flow/results/asap7/cianjur_pf/b0/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "B1 connects one spare gate and moves gate inputs of the register port by metal alone: no cell is added, moved or resized, the layers below M1 stay as in B0, and the changed nets are routed on M1 to M5 with the vias between, so V5 and every layer above it keep B0's masks."

# Route only the nets that the change touches: under 2% of B0's nets
[[goal]]
figure = "nets_rerouted"
max = 950

# Second-review fixes taken out of the RTL, then the B0 and B1 copies made from it
[[fault]]
patch = "tests/cases/faults/filter_age.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/learner_hold.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pointer_array.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

# B1's copy made without the register port's reset fix
[[fault]]
patch = "tests/cases/faults/b1_without_fix.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

# B1's acknowledge level following the request during a core reset
[[fault]]
patch = "tests/cases/faults/b1_ack_unheld.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

# The register port reset no longer clearing the request, which alone flushes B1's synchronizer
[[fault]]
patch = "tests/cases/faults/b1_request_unreset.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

# reg_ack held through a port reset while the request stays high
[[fault]]
patch = "tests/cases/faults/port_reset_keeps_ack.patch"
build = "make --no-print-directory b1-rtl"
fails = "bench"

# Own checks on a planted input. Each command runs the check's script on the planted file, since a make
# target would rebuild the layout in the copy. The spare check stays with the base, whose spares B0 and B1 use.
# Pin of pf_valid moved to the west edge
[[fault]]
name = "outline_pin_moved_west"
build = "sed -i -E -f tests/cases/checks/pin_moved_west.sed build/flow/results/asap7/cianjur_pf/b1/6_final.def"
command = '''
mkdir -p build/checks/faults
python3 flow/check_floorplan.py --def build/flow/results/asap7/cianjur_pf/b1/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --config flow/config.mk --floorplan build/flow/floorplan.json \
  > build/checks/faults/floorplan.log || true
python3 checks/outline.py --def build/flow/results/asap7/cianjur_pf/b1/6_final.def --floorplan-log build/checks/faults/floorplan.log
'''
says = "outline: pin edges failed"
needs = ["build/flow/results/asap7/cianjur_pf/b1/6_final.def"]

# AO and OA cells turned to SLVT
[[fault]]
name = "slvt_swap"
build = "sed -i -E -f tests/cases/checks/slvt_swap.sed build/flow/results/asap7/cianjur_pf/b1/6_final.v"
command = "python3 checks/slvt.py --netlist build/flow/results/asap7/cianjur_pf/b1/6_final.v"
says = "FAIL check-slvt"
needs = ["build/flow/results/asap7/cianjur_pf/b1/6_final.v"]
