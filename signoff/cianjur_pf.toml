include = "signoff/cianjur_pf.common.toml"
design = "design.json"

[files]
synth = "build/synth/cianjur_pf.v"
def = "build/flow/results/asap7/cianjur_pf/base/6_final.def"
gds = "build/flow/results/asap7/cianjur_pf/base/6_final.gds"
