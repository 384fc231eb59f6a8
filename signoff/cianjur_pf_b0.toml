include = "signoff/cianjur_pf.common.toml"
design = "build/b0/design.json"

[files]
synth = "build/b0/synth/cianjur_pf.v"
def = "build/flow/results/asap7/cianjur_pf/b0/6_final.def"
gds = "build/flow/results/asap7/cianjur_pf/b0/6_final.gds"

# B0 is a metal-only change of the routed base
[frozen]
start = "build/flow/results/asap7/cianjur_pf/base/6_final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 connects spare cells by metal alone: no cell is added, moved or resized, and the layers below M1 stay as in the base."
