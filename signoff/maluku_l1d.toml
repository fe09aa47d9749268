include = ["signoff/maluku_l1d.limits.toml", "signoff/maluku_l1d.common.toml"]
design = "design.json"

[files]
synth = "build/synth/maluku_l1d.synth.v"
def = "build/flow/results/asap7/maluku_l1d/base/6_final.def"
gds = "build/flow/results/asap7/maluku_l1d/base/6_final.gds"
