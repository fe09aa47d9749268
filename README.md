# Maluku-L1D

Maluku-L1D is the level-one data cache of a speculative-thread server core: 32 KiB in 64 sets of eight ways with
64-byte lines, one load or store per cycle, and a private copy of a line for every speculative version that writes
it. It is one flat hard block, `maluku_l1d`, in ASAP7, with eight data macros, one tag macro and four metadata
register files. The Maluku-L1D Specification and the Maluku-L1D Interface in `doc/` describe it.

![Routed layout at 1.0 GHz](runs/maluku_l1d.route.png)

The block is signed off in four configurations. The 1.0 GHz base and the metal-only ECO of release 1.2 share release
1.1's slot and layout, the 1.1 GHz grade of release 1.3 keeps that slot's outline and pins with masks of its own, and
the derivative of release 1.4 is release 1.2's function at 1.0 GHz in a slot 1.2 times as tall as wide, with its own
outline, pins, masks and abstract (Maluku-L1D Specification, section Derivative in a tall slot).

| Level | Slot (die) | Core clock | Release | Commit | Run | Verdict |
|---|---|---|---|---|---|---|
| `maluku_l1d` | release 1.1's, 219.888 x 183.6 um | 1.0 GHz | 1.1 (layout), signed off for 1.2 | 2bd580a | s16 | SIGNOFF PASS |
| `maluku_l1d_eco1` | release 1.1's, 219.888 x 183.6 um | 1.0 GHz | 1.2 | 2bd580a | s16 | SIGNOFF PASS |
| `maluku_l1d_1100` | release 1.1's, 219.888 x 183.6 um | 1.1 GHz (909 ps) | 1.3 | 6749995 | g1 | SIGNOFF PASS |
| `maluku_l1d_tall` | tall, 183.6 x 219.78 um | 1.0 GHz | 1.4 | ec5088f | d1 | SIGNOFF PASS |

Release 1.4 is commit 9606c49. Its release run r25, one `make signoff` from a clean clone of that commit, printed
SIGNOFF PASS for all four levels, ran every own check on all four layouts and proved the three routed netlists of
release 1.2's function against its RTL. It rebuilt the 1.0 GHz netlist and both of its final DEFs and the grade's
netlist and DEF equal byte for byte to those of run r22 (and so of runs s16 and g1), and the derivative's netlist
and DEF equal to those of run d1 (`runs/release_1_4.rst`, `runs/signoff_r25.txt`). The figures below are therefore
those of run s16 at commit 2bd580a for the base and the ECO, of run g1 at commit 6749995 for the grade, and of run d1
at commit ec5088f for the derivative, and of run r25 alike, unless a cell names another run. The history of each
release is in the Maluku-L1D Release Notes (`doc/release.rst`).

## Targets and results

| Target | Limit | `maluku_l1d` | `maluku_l1d_eco1` | `maluku_l1d_1100` | `maluku_l1d_tall` |
|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, func | no negative slack | +82.2 ps at 1.0 ns (s16) | +82.2 ps (s16) | +8.6 ps at 909 ps (g1) | +99.7 ps at 1.0 ns (d1) |
| Setup in shift (100 MHz) at SS | no negative slack | +582.9 ps (s16) | +583.0 ps (s16) | +488.1 ps (g1) | +571.7 ps (d1) |
| Hold at SS, both modes | no negative slack | +37.8 ps (s16) | +37.8 ps (s16) | +31.8 ps (g1) | +39.7 ps (d1) |
| Hold at FF, both modes | no negative slack | +16.5 ps (s16) | +16.5 ps (s16) | +16.1 ps (g1) | +16.4 ps (d1) |
| Static drop at workload power (sign-off) | 2.4% per rail | VDD 1.82%, VSS 1.75% at 77.8 mW (s16) | VDD 1.82%, VSS 1.75% at 77.8 mW (s16) | VDD 2.00%, VSS 1.94% at 85.9 mW (g1) | VDD 1.44%, VSS 1.91% at 78.4 mW (d1) |
| Static drop at 1.25 x workload power (IR map) | 3% per rail | VDD 2.27%, VSS 2.19% (s16) | VDD 2.27%, VSS 2.19% (s16) | VDD 2.50%, VSS 2.42% (g1, map of h1) | VDD 1.80%, VSS 2.38% (d1, map of h2) |
| Core clock skew at SS | 80 ps | 46.6 ps (own script, s16); port registers 18.4 ps against 50 ps (sign-off, s16) | 46.6 ps (own script, s16); port registers 18.4 ps (sign-off, s16) | 52.0 ps (own script, g1); port registers 29.0 ps against 45.5 ps (sign-off, g1) | 40.6 ps (own script, d1); port registers 17.4 ps against 50 ps (sign-off, d1) |
| Core clock insertion delay at SS | 350 ps | 316.7 ps (own script, s16) | 316.7 ps (own script, s16) | 335.2 ps (own script, g1) | 341.3 ps (own script, d1, as in run f3); port registers' mean arrival 295.3 ps (sign-off, d1) |
| Clock slew at registers, TT | 60 ps | 42.1 ps (s16) | 42.1 ps (s16) | 41.6 ps (g1) | 38.5 ps (d1) |
| SLVT share | at most 32% of cells | 5.7% of 55,522 cells (own script, s16) | 5.7% (own script, s16) | 20.5% of 55,111 cells (own script, g1) | 6.9% of 56,984 cells (own script, d1) |
| Hit data after acceptance | at most 5 cycles | 4 cycles (s16, bench at 1.0 ns) | 4 cycles (s16) | 4 cycles (g1, bench at 0.909 ns) | 4 cycles (d1, bench at 1.0 ns) |
| Lost cycles in the workload | 0 | 0 (s16) | 0 (s16) | 0 (g1) | 0 (d1) |
| Commit or squash visible to the next access | every access | checked by every bench run (s16) | checked by every bench run on the patched copy (s16) | checked by every bench run on release 1.2's bench at 0.909 ns (g1) | checked by every bench run on release 1.2's bench (d1) |
| No ID released while `SWEEP_EN` is 0 | every release | not met: `sweep_hold_release` fails on release 1.1 (point P3), fixed by the ECO | checked edge by edge by `sweep_hold_release` (s16) | the same case at 0.909 ns (g1) | the same case at 1.0 ns (d1) |
| Macro power for the drop analysis | 6, 5 and 3 mW (6.601, 5.501 and 3.301 mW in the grade) | 65 mW in all (s16) | 65 mW in all (s16) | 71.6 mW in all (g1) | 65.0 mW in all (d1) |
| Placed cells | at most 96,000 (about 48,000 estimated) | 55,522 with `LINE_BUFFERS` = 4, 784 of them spares (s16) | 55,522, 2 spares in use (s16) | 55,111 (g1) | 56,984, 784 of them spares (d1) |
| Starting utilization | 53% | 52.8% at the floorplan, 55.4% final (s16) | 55.4% final (s16) | 54.4% at placement, 55.6% final (g1) | 52.95% by the outline (specification); 55.1% at placement (own script), 55.7% final (d1) |
| Die area | 40,371 to 40,372 um2; tall slot 40,300 to 40,402 um2 | 40,371 um2 (s16) | 40,371 um2, outline and pins of release 1.1 kept (s16) | 40,371 um2, outline, pins and pin order of release 1.1 (`[frozen]`, g1) | 40,351.6 um2 (d1) |
| Spare cells | the plan of the specification, section Spare cells | 784 in 28 clusters, 84.9 um2 (s16) | 782 left after the ECO (s16) | 784 in 28 clusters, none in use (g1) | 784 in 28 clusters (own script, d1) |
| ECO: cells added, removed, moved or resized | 0 | not applicable | 0 of 157,562, fill included (s16) | not applicable | not applicable |
| ECO: nets rerouted | at most 12 | not applicable | 10 (s16) | not applicable | not applicable |
| ECO: masks | base layers, pins and outline of release 1.1 kept | not applicable | V1 to V6 and M2 to M7 changed, every other layer equal by XOR; abstract equal to release 1.1's (s16) | every mask its own | every mask its own |
| Equivalence of the routed netlist | proved | against release 1.1's RTL by sign-off (s16) | against the patched RTL (s16) | against release 1.2's RTL (g1) | against release 1.2's RTL, by sign-off and by the project's proof (d1) |
| Coverage | 90% of lines and branches | 100%, one guard excluded with its reason (s16) | 100% (s16) | 100%, the same guard excluded (g1) | 100%, the same guard excluded (d1) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; mutant 97 proven equivalent, mutant 98 open (s16) | 30 of 30, 18 of 20 (s16) | 30 of 30, 18 of 20, the same survivors (g1) | 30 of 30, 18 of 20, the same survivors (d1) |
| Scan shift through every chain | nine chains | all nine pass, the 56 spare flip-flops outside them (own script, s16) | all nine pass (own script, s16) | all nine pass at 909 ps (own script, g1) | all nine pass at 1000 ps, the 56 spare flip-flops outside them (own script, d1) |
| Four-state reset check, RTL and routed netlist | no X after reset | passes (s16) | passes (s16) | passes (g1) | passes on the RTL and the routed netlist (d1) |
| Floorplan, spare and settings check | every rule of the slot | passes (s16) | passes (s16) | passes (g1) | 8,264 checks of the tall slot's split rows pass, none fails (own script, d1) |

Every macro path rests on the kit's typical-only SRAM views, so the slack, power and drop figures that touch them
are estimates. The drop assumes bump pads of about 16 um, tiled by feed points on their own net's straps. The IR
maps over the bump plan are `runs/ir_map_vdd.png` and `runs/ir_map_vss.png` (ECO of run s16) and
`runs/ir_map_1100_vdd.png` and `runs/ir_map_1100_vss.png` (grade), and `runs/ir_map_tall_vdd.png` and
`runs/ir_map_tall_vss.png` (derivative, run d1). The table of runs is `runs/runs.csv`, and
`runs/` holds a record of each run that decided something.

## Status

The RTL was frozen at commit c09fff6 and has changed twice since, each time for a failing test (points O2 and P1).
Release 1.2's fix is a patch in `eco/`, and releases 1.3 and 1.4 change no RTL.

Closed:
- every level of releases 1.0 to 1.3, with the runs and changes that the release notes list;
- the derivative's floorplan, chosen from two row arrangements placed and routed from the frozen RTL (runs f1 to f3,
  record in `runs/tall_floorplan.rst`): split rows, the metadata macros under the M8 straps of the bump row at
  125 um, M8 pairs across the strip north of the last bump row, and the nets above the clock leaves held to M6 and
  M7;
- the derivative's lock, design description and flow through placement in `make ci`, in a make of its own beside
  the other checks;
- the floorplan check for each slot, seen to fail on the tag macro turned R90 and on a broken tall floorplan;
- the derivative's first sign-off, run d1 (`make signoff-tall` at commit ec5088f): SIGNOFF PASS with 28 checks,
  every own check passing on its layout and its routed netlist proved equal to release 1.2's RTL;
- the empty shift report of run p22, traced to the disk filled by the release run r22's sign-off, with the guards
  that stop a power mode on a full disk (record in `runs/power_modes.rst`);
- the derivative's hand-off in run h2 (`make handoff-tall` on d1's layout): every view and check, the routing trial
  of two blocks of its own abstract, the IR maps at 1.25 times (VDD 1.80%, VSS 2.38%), its clock insertion beside
  release 1.1's, 10 hand-off bad inputs failing as they must, and its power in shift (9.284 mW), capture (3.482 mW)
  and reset (7.700 mW) at TT;
- two calls of a derivative's hand-off side by side no longer share the layout's new stamp, which could empty the
  other's folder (found by reading; commit 7490417, after the release commit);
- the release run r25 of release 1.4: one `make signoff` from a clean clone of commit 9606c49, SIGNOFF PASS for all
  four levels, every own check on all four layouts, the files equal to runs r22 and d1, then one `make handoff` in
  the same clone whose views of all four levels passed every check, with 16 own bad inputs and 10, 10, 12 and 10
  hand-off bad inputs of the base, the ECO, the grade and the derivative failing as they must (`runs/release_1_4.rst`).

Open:
- mutant 98 of the control draw survives the bench; no legal sequence shows it at the ports, and its check on the
  block (`make mutant-proof-98`) ended undecided after an hour at 154 cycles, short of the first ID release (record
  in `runs/mutants.rst`);
- the 1.0 GHz core clock skew rose from 38.1 to 46.6 ps in release 1.1 (run s14), more than a tenth of its margin,
  as the tree builder spent skew on data paths within its 50 ps bound (record in `runs/release_1_1.rst`);
- kind 3 reports of squashed versions come up in the random runs only now and then (0 or 1 a run), and a kind 2
  report of the copy engine is checked for its version only (record in `runs/report_kinds.rst`);
- after a pass that frees IDs the sweeper starts one more full pass, since its pass-done flag is registered; no
  rule is broken, but it costs port slots and power (found while writing `sweep_hold_release`, not changed);
- the bench shows a `CONFIG` write taking effect at the third `core_clk` edge only, never the fourth, since
  simulation has no metastability;
- `make power-modes` was not run on release 1.2's layout, whose two gates draw nothing in those modes beyond their
  leakage and the toggles of `SWEEP_EN`'s repeater;
- sign-off counts the ECO's new V1 vias onto the spares' pins as M1 changes, so M1 is not among the ECO's kept
  layers, though its mask is unchanged by the XOR of the two GDS files (run s16);
- the routing trial of the abstract covers two blocks only, not the chip's 32 instances, nor abutment, and only
  routers that take the obstructions as the abstract draws them;
- the installed timer takes the transition of an arc from a held input into a gate's output, so a top timed with the
  models can read a few picoseconds more slack than flat timing of the block; the models were checked with those
  arcs removed on both sides;
- the grade's setup margin at SS is 8.6 ps (run g1, commit 6749995), on the enable of the write-back beat's clock
  gate, which the tree clocks 184 ps before the registers' mean arrival (Maluku-L1D Design Review, point G6); the
  grade's layout comes from one draw of the flow;
- the ECO's bench reaches its sweep hold trials at 1.25 ns only by running the fabric clock at 2.501 ns for 625
  periods, half a core period of phase, and its aimed trials rely on the sweeper waiting one cycle for each
  request on the port, which the bench assumes and does not check; the bench serves fabric periods of 1.5 to 10
  core periods (1.5 to 5 on the ECO's copy), and the upper bounds are the largest ratios run, not derived;
- a reset meeting a `core_clk` edge was not reproduced on release 1.2's bench at 0.909 ns (the closest came 11 ps
  after an edge); the bench moves any reset edge within 10 ps of a clock edge (record in `runs/bench_periods.rst`);
- the derivative's insertion delay at SS is 341.3 ps, 8.7 ps under the 350 ps limit (flow figure of run f3 at
  commit ec5088f, and the own script on run d1's layout); the trunk from the south-west pin to the band's centre
  costs 17.6 ps more than release 1.1's;
- moving the derivative's metadata macros against the band's northern edge, under the M8 straps, cut the band's drop
  from 2.05% and 2.30% to 1.44% and 1.91% but cost 8 ps of routed setup and 4.7 ps of insertion delay (runs f1 and
  f3); no third arrangement was tried;
- the trunk's non-default rule of double width on M6 and M7 had no effect, since the router tapered every segment to
  the default width (run f1), so it was dropped and the trunk keeps only the M6 to M7 range;
- the derivative's worst drop is 1.91% on VSS at workload power, against 2.4%, at a macro clock buffer in the band
  (run d1);
- the derivative's layout comes from one draw of the flow, and the memory of the base's and the ECO's part of the
  release run was not measured (`runs/release_1_4.rst`).

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Rumur for the protocol models, SymbiYosys for the check of
mutant 98, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and roles
`tools/README.rst` lists. The IR maps are drawn with matplotlib, which `make handoff` installs from PyPI into a
virtual environment in `build/venv` (versions pinned in `scripts/requirements.txt`).

A full `make signoff` needs about 20 GB of free disk and 24 GB of free memory: in run r25 its build folder grew to
17.7 GB, and its processes held 21.3 GB at the peak of the part that was sampled (`runs/release_1_4.rst`).

The core clock's functional period belongs to the sign-off configuration, as `CORE_FUNC_PERIOD_PS` in the `vars` of
both `[[mode]]` entries (1000 for the base, the ECO and the derivative, 909 for the grade). The Makefile reads it
from `SIGNOFF_CONFIG` with `scripts/config_period.py`, which fails when the modes disagree, when the configuration's
`design.json` gives `core_clk` another period or when the period is longer than the limits allow, and exports it to
synthesis, the layout stages, the hand-off, the power modes and the scan shift. A level at another frequency or in
another slot therefore needs a configuration of its own, and no edit of the constraints. The grade and the
derivative have their design descriptions generated into `build/grade1100/` and `build/tall/` from the ECO's patched
copy of the RTL and bench, and flow settings of their own (`flow/config_1100.mk`, `flow/config_tall.mk`). The
derivative's floorplan is selected by `FLOORPLAN_SLOT` and `FLOORPLAN_ROWS`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): lock, design, bench, coverage and mutants by the sign-off command, the bench on the ECO's patched copy and on the grade's RTL at 0.909 ns, the proof of mutant 97, synthesis, placement with the spare cells, equivalence of the placed netlist, the early sign-off of the placed layout and the floorplan, spare and scan checks; beside them, in a make of its own, the derivative's lock and design items and its flow through placement with the same checks and its bump feed points |
| `make signoff` | release 1.1's layout to GDS, the ECO of release 1.2 on it, the grade and the derivative to GDS in their own folders, the whole sign-off run of each, the proofs of the routed netlists against release 1.2's RTL and the project's own checks on all four layouts |
| `make signoff-grade`, `make grade-TARGET` | the grade alone (layout, sign-off, proof and own checks), and any other target run on the grade with its configuration, design description and settings (for example `make grade-place`) |
| `make signoff-tall`, `make tall-TARGET` | the derivative alone, in `build/tall/`, and any other target run on it (for example `make tall-place`, `make tall-check-clock-tree`) |
| `make handoff` | GDS, abstract LEF, timing models and SPEF per corner, netlists, stand-alone SDCs, the spare list and the IR maps in `build/handoff/`, the ECO's in `build/handoff_eco1/` with the changed masks and the abstract's differences, and the hand-offs of the grade and the derivative, all with their checks |
| `make handoff-grade`, `make check-handoff-grade-bad`, `make grade-power-modes` | the grade's views with the same checks, its abstract against release 1.1's, its clock insertion beside release 1.1's and its IR maps; every hand-off bad input on its views; its power in shift, capture and reset |
| `make handoff-tall`, `make check-handoff-tall-bad`, `make tall-power-modes` | the derivative's views in `build/tall/handoff/` with the same checks, its abstract checked on its own, its clock insertion beside release 1.1's and its IR maps; every hand-off bad input on its views; its power in shift, capture and reset |
| `make eco1`, `make eco1-own-checks`, `make equivalence-eco1` | the ECO stage with its report and picture, the own checks on its layout, and its proof against the patched RTL |
| `make power-modes` | the power of the shift mode, of a capture cycle and of the block held in reset, on the final layout at TT |
| `make check-bad-inputs` | every own check on its bad input, each expected to fail with its message |
| `make bench`, `make bench-sizes` | the bench runs at the configuration's core period (`BENCH_PERIOD_NS`), and the bench at 6 and 8 line buffers |
| `make bench-eco1`, `make bench-eco1-sizes` | the same on the ECO's patched copy, at 4 line buffers and at 6 and 8 |
| `make bench-periods` | every run at 0.8, 0.909, 1.0 and 1.25 ns on the RTL and on the ECO's copy at 4, 6 and 8 line buffers |
| `make model` | the protocol models |
| `make mutant-proofs`, `make mutant-proof-98` | sequential equivalence of mutant 97 against the released lookup unit, and the check of mutant 98 on the block, which ends undecided and is open |
| `make reset-xcheck`, `make scan-shift`, `make slvt-share NETLIST=...`, `make check-clock-tree` | the four-state reset check, the scan shift through every chain, the SLVT share, skew and insertion delay |

Stages are rebuilt when the content of their inputs changes. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macro and clock-gate simulation models |
| `tb/` | the testbench, its reference model and the reset check bench |
| `eco/` | the RTL and bench patches of release 1.2's ECO, its table of spares in use and the make rules of its patched copy |
| `model/` | the protocol models |
| `formal/` | the sequential equivalence runs of the surviving mutants |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan of each slot, pins, power grid, scan, spare cells, clock tree, ECO, the grade's and the derivative's settings and makes, and hand-off scripts |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks, the spare list, and the macro view and bump generators |
| `signoff/` | the sign-off configurations of the base, the ECO, the 1.1 GHz grade and the tall-slot derivative, their shared part and the locked limits |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs, run records, sign-off figures and layout pictures |
