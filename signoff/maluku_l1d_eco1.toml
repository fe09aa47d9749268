include = ["signoff/maluku_l1d.limits.toml", "signoff/maluku_l1d.common.toml"]
design = "build/eco1/design.json"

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
synth = "build/eco1/synth/maluku_l1d.synth.v"
def = "build/flow/results/asap7/maluku_l1d/eco1/6_final.def"
gds = "build/flow/results/asap7/maluku_l1d/eco1/6_final.gds"

# release 1.1's base layers are released, so the ECO may change metal and vias only
[frozen]
start = "build/flow/results/asap7/maluku_l1d/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
# M1 is not kept: its mask is unchanged, but the new V1 vias onto the spares' pins count as M1 changes here
reason = "release 1.1's masks are released and shared by every instance on the chip: the fix takes placed spare cells and rewires them, so every cell, filler and tap stays where it was (base_layers), the ports keep their shapes and order and the outline stays; V7, M8, V8 and M9 carry only the supply grid above the signal layers, which the ECO does not touch"

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins the ECO changes (the release net, the SWEEP_EN register's output, the two new nets and the
# five tie nets that lose spare inputs), and the other three tie nets of the two clusters, which run between the
# rewired pins and may be moved by the router; no other net may be rerouted
[[goal]]
figure = "nets_rerouted"
max = 12
