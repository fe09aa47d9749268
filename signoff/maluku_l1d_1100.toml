include = ["signoff/maluku_l1d_1100.limits.toml", "signoff/maluku_l1d.common.toml"]
design = "build/grade1100/design.json"

# the grade's core clock period, which the constraints of both modes read (the crossings are bounded by one core
# period in shift too)
[[mode]]
name = "func"
sdc = ["constraints/maluku_l1d.func.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/maluku_l1d.shift.sdc"]
vars = { CORE_FUNC_PERIOD_PS = "909" }

[files]
synth = "build/grade1100/synth/maluku_l1d.synth.v"
def = "build/grade1100/flow/results/asap7/maluku_l1d/base/6_final.def"
gds = "build/grade1100/flow/results/asap7/maluku_l1d/base/6_final.gds"

# the grade takes the slot of the 1.0 GHz block on the chip, so its ports and outline are those of release 1.1,
# while its placement, wiring and masks are its own
[frozen]
start = "build/flow/results/asap7/maluku_l1d/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade is dropped into the slot of release 1.1 on the chip, whose wiring reaches the block's pins where release 1.1 has them: the pins keep their shapes, layers and order and the outline stays, while the cells, the wires and every mask are the grade's own"
