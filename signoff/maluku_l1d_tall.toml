include = ["signoff/maluku_l1d_tall.limits.toml", "signoff/maluku_l1d.common.toml"]
design = "build/tall/design.json"

# the core clock period of both modes (the crossings are bounded by one core period in shift too)
[[mode]]
name = "func"
sdc = ["constraints/maluku_l1d.func.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/maluku_l1d.shift.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "1000" }

# The tall slot shares no mask, pin or outline with another slot, so nothing is frozen.
[files]
synth = "build/tall/synth/maluku_l1d.synth.v"
def = "build/tall/flow/results/asap7/maluku_l1d/base/6_final.def"
gds = "build/tall/flow/results/asap7/maluku_l1d/base/6_final.gds"
