include = ["signoff/maluku_l1d.limits.toml", "signoff/maluku_l1d.common.toml"]
design = "design.json"

# the core clock's functional period, which the constraints of both modes read (the crossings are bounded by one
# core period in shift too)
[[mode]]
name = "func"
sdc = ["constraints/maluku_l1d.func.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/maluku_l1d.shift.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "1000" }

[files]
synth = "build/synth/maluku_l1d.synth.v"
def = "build/flow/results/asap7/maluku_l1d/base/6_final.def"
gds = "build/flow/results/asap7/maluku_l1d/base/6_final.gds"
