include = "signoff/cianjur_pf.900mhz.toml"
design = "design.json"

[files]
synth = "build/synth/cianjur_pf.v"
def = "build/flow/results/asap7/cianjur_pf/base/6_final.def"
gds = "build/flow/results/asap7/cianjur_pf/base/6_final.gds"

# Second-review fixes taken out of the RTL
[[fault]]
patch = "tests/cases/faults/filter_age.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/learner_hold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pointer_array.patch"
fails = "bench"

# Own checks on a planted input. Each command runs the check's script on the planted file, since a make
# target would rebuild the layout in the copy.
# Placed layout less one spare NAND2
[[fault]]
name = "floorplan_missing_spare"
build = "grep -v -F -f tests/cases/floorplan/missing_spare.txt build/flow/placed.def > build/flow/planted.def; mv build/flow/planted.def build/flow/placed.def"
command = '''
python3 flow/check_floorplan.py --def build/flow/placed.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --config flow/config.mk --floorplan build/flow/floorplan.json
'''
says = "FAIL spare distances"
needs = ["build/flow/placed.def"]

# Spare flop out of its chain
[[fault]]
name = "spares_flop_unlinked"
build = "sed -i -E -f tests/cases/checks/spare_flop_unlinked.sed build/flow/results/asap7/cianjur_pf/base/6_final.v"
command = '''
mkdir -p build/checks/faults
python3 flow/check_floorplan.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --config flow/config.mk --floorplan build/flow/floorplan.json \
  > build/checks/faults/floorplan.log || true
python3 checks/spares.py --netlist build/flow/results/asap7/cianjur_pf/base/6_final.v \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --floorplan-log build/checks/faults/floorplan.log
'''
says = "spare_flop_1_1 is not linked into a chain"
needs = ["build/flow/results/asap7/cianjur_pf/base/6_final.def", "build/flow/results/asap7/cianjur_pf/base/6_final.v"]

# Pin of pf_valid moved to the west edge
[[fault]]
name = "outline_pin_moved_west"
build = "sed -i -E -f tests/cases/checks/pin_moved_west.sed build/flow/results/asap7/cianjur_pf/base/6_final.def"
command = '''
mkdir -p build/checks/faults
python3 flow/check_floorplan.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --config flow/config.mk --floorplan build/flow/floorplan.json \
  > build/checks/faults/floorplan.log || true
python3 checks/outline.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def --floorplan-log build/checks/faults/floorplan.log
'''
says = "outline: pin edges failed"
needs = ["build/flow/results/asap7/cianjur_pf/base/6_final.def"]

# One scan link cut behind the inverters that repair added
[[fault]]
name = "outline_scan_link_cut"
build = "python3 tests/cases/checks/scan_net_fault.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def --case link_cut --out build/flow/planted.def && mv build/flow/planted.def build/flow/results/asap7/cianjur_pf/base/6_final.def"
command = '''
mkdir -p build/checks/faults
python3 flow/check_floorplan.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def \
  --lef $FLOW_HOME/platforms/asap7/lef/{asap7_tech_1x_201209,asap7sc7p5t_28_R_1x_220121a,asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram7_128x64,fakeregfile_64x64}.lef \
  --chains build/flow/reports/asap7/cianjur_pf/base/scan_chains.txt --config flow/config.mk --floorplan build/flow/floorplan.json \
  > build/checks/faults/floorplan.log || true
python3 checks/outline.py --def build/flow/results/asap7/cianjur_pf/base/6_final.def --floorplan-log build/checks/faults/floorplan.log
'''
says = "outline: chain links failed"
needs = ["build/flow/results/asap7/cianjur_pf/base/6_final.def"]

# AO and OA cells turned to SLVT
[[fault]]
name = "slvt_swap"
build = "sed -i -E -f tests/cases/checks/slvt_swap.sed build/flow/results/asap7/cianjur_pf/base/6_final.v"
command = "python3 checks/slvt.py --netlist build/flow/results/asap7/cianjur_pf/base/6_final.v"
says = "FAIL check-slvt"
needs = ["build/flow/results/asap7/cianjur_pf/base/6_final.v"]
