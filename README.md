# Maluku-L1D

Maluku-L1D is the level-one data cache of a speculative-thread server core: 32 KiB in 64 sets of eight ways with
64-byte lines, one load or store per cycle, and a private copy of a line for every speculative version that writes
it. It is built as one flat block, `maluku_l1d`, in ASAP7 at 1.0 GHz, with eight data macros, one tag macro and four
metadata register files, and since release 1.3 also as a faster grade of the same function, `maluku_l1d_1100`, with
`core_clk` at 909 ps (1.1 GHz). The Maluku-L1D Specification and the Maluku-L1D Interface in `doc/` describe it.

![Routed layout](runs/maluku_l1d.route.png)

The 1.0 GHz block is **signed off** at release 1.2. Run s16, `make signoff` from a clean checkout of commit 2bd580a,
printed **SIGNOFF PASS** for release 1.1's layout and for the ECO of release 1.2 on it, and every own check of the
project passed on both layouts. Release 1.2 fixes one fault in the metal layers alone, with two of the spare cells
that release 1.1 put in the base: no ID is released while `SWEEP_EN` is 0 (Maluku-L1D Design Review, point P3).
Release 1.1 is commit 9721bfb (run s14) and release 1.0 commit a0dfd52 (run s12); both stay buildable from their
commits.

The 1.1 GHz grade of release 1.3 is release 1.2's RTL laid out anew for the slot of release 1.1, with release 1.1's
outline, pins and pin order and its own masks (Maluku-L1D Specification, section Speed grade at 1.1 GHz). Its
testbench is release 1.2's, unchanged. Run g1, `make signoff-grade` at commit 6749995, printed **SIGNOFF PASS** for
`maluku_l1d_1100` on the grade's first layout, every own check passed on it, and its routed netlist was proved equal
to release 1.2's RTL. Release 1.3 is commit 6b946eb. Its release run r22, `make signoff` from a clean checkout of
that commit, printed **SIGNOFF PASS** for release 1.1's layout, for the ECO of release 1.2 and for the grade, with
every own check passing on all three layouts. It rebuilt the 1.0 GHz netlist and both of its final DEFs equal byte
for byte to run s16's and the grade's netlist and DEF equal to run g1's. The run stopped once in the ECO's sign-off
when the machine's disk filled, and `make signoff-eco1 signoff-grade` finished it in the same clone
(`runs/release_1_3.rst`, `runs/signoff_r22.txt`). The grade's routed layout is `runs/maluku_l1d_1100.route.png`.

## Targets and results

The 1.0 GHz figures come from the release run s16 at commit 2bd580a (`make signoff` and `make handoff` from a clean
checkout), measured on the ECO's layout, which is the layout of release 1.2, unless the row says otherwise. Run s19
at commit 766937e gave every one of them again (`runs/signoff_s19.txt`). The grade's figures come from run g1 at
commit 6749995 (`runs/signoff_g1.txt`, `runs/grade_closure.rst`) unless the row says otherwise. The runs are listed
in `runs/runs.csv`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release_1_0.rst` record the runs of each
release, and `runs/` holds a record of each run that decided something. The release notes are in `doc/release.rst`.

| Target | Limit | 1.0 GHz, release 1.2 | Run | 1.1 GHz grade | Run |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | no negative slack | +82.2 ps at 1.0 ns | s16 | +8.6 ps at 909 ps | g1 |
| Hold, SS and FF, func and shift | no negative slack | +37.8 ps at SS, +16.5 ps at FF (both modes) | s16 | +31.8 ps at SS, +16.1 ps at FF (both modes) | g1 |
| Setup in shift (100 MHz), SS | no negative slack | +583.0 ps | s16 | +488.1 ps | g1 |
| Static IR drop per rail at 1.25 x workload power | 3% | VDD 2.27%, VSS 2.19% (1.82% and 1.75% at the workload's 77.8 mW, against 2.4%) | s16 | VDD 2.50%, VSS 2.42% (2.00% and 1.94% at the workload's 85.9 mW, against 2.4%) | g1 |
| Core clock skew | 80 ps | 46.6 ps at SS (own script); port registers 18.4 ps (sign-off, 50 ps bar) | s16 | 52.0 ps at SS (own script); port registers 29.0 ps (sign-off, 45.5 ps bar) | g1 |
| Core clock insertion delay | 350 ps | 316.7 ps at SS (own script) | s16 | 335.2 ps at SS (own script) | g1 |
| Clock slew at registers | 60 ps at TT (sign-off) | 42.1 ps | s16 | 41.6 ps | g1 |
| SLVT share | at most 32% of cells | 5.7% of 55,522 cells (own script) | s16 | 20.5% of 55,111 cells (own script) | g1 |
| Hit data after acceptance | at most 5 cycles | 4 cycles (`FIGURE hit_latency`) | s16, bench at 1.0 ns | 4 cycles | g1, bench at 0.909 ns |
| Lost cycles in the workload | 0 | 0 | s16 | 0 | g1 |
| Commit or squash visible to the next access | every access | checked by every bench run | s16 | checked by every bench run at 0.909 ns | g1 |
| No ID released while `SWEEP_EN` is 0 | every release | checked edge by edge by `sweep_hold_release` (fails on release 1.1) | s16 | the same case at 0.909 ns | g1 |
| Macro power for the drop analysis | 6, 5 and 3 mW; 6.601, 5.501 and 3.301 mW in the grade | 65 mW in all, as stated | s16 | 71.6 mW in all (stated: 71.5 mW) | g1 |
| Placed cells | about 48,000 (estimate); at most 96,000 | 55,522 with `LINE_BUFFERS` = 4, the fewest allowed, 784 of them spare cells, 2 in use; the split is in the specification, section Cell count | s16 | 55,111, the same `LINE_BUFFERS` and spares | g1 |
| Starting utilization | 53% | 52.8% (cells after scan and macros over the core, at the floorplan); 55.4% final | s16 | 54.4% at placement (own script); 55.6% final | g1 |
| Die area | 40,371 to 40,372 um2 | 40,371 um2 | s16 | 40,371 um2, outline, pins and pin order equal to release 1.1's (`[frozen]`) | g1 |
| Spare cells | the plan of the specification, section Spare cells | 784 cells in 28 clusters, 84.9 um2 (1.1% of release 1.0's 7,800.8 um2 of cells); 782 left after the ECO | s16 | 784 cells in 28 clusters, none in use | g1 |
| ECO: cells added, removed, moved or resized | 0 | 0 of 157,562, fill included | s16 | not applicable | |
| ECO: nets rerouted | at most 12 (the specification, section Metal-only change of release 1.2) | 10 | s16 | not applicable | |
| ECO: masks | base layers, pins and outline of release 1.1 kept | V1 to V6 and M2 to M7 changed, every other layer equal (XOR of the two GDS files); abstract equal to release 1.1's | s16 | not applicable: every mask is the grade's own | |
| Equivalence of the routed netlist | proved | ECO's netlist against the patched RTL | s16 | the grade's netlist against release 1.2's RTL | g1 |
| Coverage | 90% of lines and branches | 100% of the lines and branches, one guard excluded with its reason | s16 | 100%, the same guard excluded | g1 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; mutant 97 proven equivalent (`make mutant-proofs`), mutant 98 open | s16 | 30 of 30, 18 of 20, the same survivors | g1 |
| Scan shift through every chain | nine chains | all nine pass on both routed layouts, the 56 spare flip-flops outside them (own script) | s16 | all nine pass at 909 ps (own script) | g1 |

The region that the ECO changed is drawn in `runs/eco1_region.png`, with the two spares in use and the new wires
marked. Every macro path rests on the kit's typical-only SRAM views, so the slack and power figures that touch them are
estimates. The drop assumes bump pads of about 16 um, tiled by feed points on their own net's straps. The IR maps
of the drop over the bump plan, on the ECO's layout of run s16, are `runs/ir_map_vdd.png` and `runs/ir_map_vss.png`.

## Status

RTL freeze is declared at commit c09fff6. The outline was then set from the frozen RTL: core 217.728 x 181.44 um,
die 219.888 x 183.6 um (40,371 um2), as the specification derives, and it stands in the locked limits. A later RTL
change needs a reason from a report, a review or a failing test. Two were made. At commit 0ffe1cc a new bench case
found that the report check of a miss did not see a registered squash (record in `runs/report_check_squash.rst`).
At commit 0ebdd5f, for release 1.1, the bench's new check of the readies after every core reset found
`l2_probe_ready` rising one cycle early (Maluku-L1D Design Review, point P1). Release 1.2 changes no base file: its
RTL and bench changes are patches in `eco/`, made for point P3, which a reading of the RTL against the interface
found and the bench case `sweep_hold_release` showed failing on release 1.1. Release 1.3 changes no RTL and no
bench file: the grade is release 1.2's RTL, and its timing was closed in the layout alone.

Closed:
- the specification, the interface, the design review with the plan's and the second review's cases, the points
  found in the RTL (O1 to O4) and those found after releases 1.0 and 1.1 (P1 to P3), each with a bench case, and the
  protocol models (`make model`, outside CI), also in the RTL's miss-request order, in which each review fix fails
  when it is removed;
- the RTL of every unit and a self-checking bench of nine runs, all passing at four, six and eight line buffers,
  with full coverage and mutants caught; the bench checks the edge at which each ready rises after every reset, and
  the check of reports of squashed versions is reached by 88 to 102 reports in each aimed random run (records in
  `runs/report_check_squash.rst` and `runs/report_kinds.rst`);
- violation reports of all three kinds in the aimed random runs (17 to 19 of kind 2 and 29 to 31 of kind 3 beside
  40 to 54 of kind 1), each paired with its entry in the violation log and judged against the model, and a run fails
  when it reaches no report of one kind (record in `runs/report_kinds.rst`);
- mutant 97 proven equivalent to the released design by a sequential equivalence run in `make ci`, seen to fail on
  a bad input (record in `runs/mutants.rst`);
- constraints by mode, synthesis, scan (nine chains, regrouped by clock leaf after the tree), floorplan, power grid
  to M9 under the bumps, placement, spare cells, clock tree, routing, ECO and GDS;
- the spare-cell reserve: 28 clusters of 21 gates, two scan flip-flops and five tie cells, sized in the
  specification (section Spare cells), inserted after global placement, counted by the floorplan check, listed by
  `make handoff`, with the metal-only ECO procedure in the integration notes;
- hold cells cut from 5,735 to 2,389 and hold at FF raised from 2.0 to 13.5 ps on the frozen RTL (record in
  `runs/hold_closure.rst`); release 1.1 has 2,835 and 16.5 ps;
- every own check and every hand-off check seen to fail on a bad input (`make check-bad-inputs`,
  `make check-handoff-bad`, records in `runs/own_checks.rst` and the release records);
- the hand-off views with their checks: the GDS equal to the flow's outside the macro cells, and the six timing
  models within a few tenths of a picosecond to about 1 ps of flat timing on every port, both sides timed without
  the arcs from inputs that the mode holds constant (record in `runs/handoff_models.rst`);
- a routing trial of the abstract LEF: two blocks, one mirrored about the vertical axis, routed with no DRC fault
  and no open net (record in `runs/lef_trial.rst`); it runs in `make handoff`;
- the power of the shift mode, of a capture cycle and of the block held in reset (`make power-modes`, record in
  `runs/power_modes.rst`);
- the metal-only ECO of release 1.2 (point P3): two spares rewired in release 1.1's routed database by a script
  that finds its nets by query (`make eco1`), no cell added, removed, moved or resized, 10 nets rerouted, signed off
  with its own configuration and `[frozen]` table, proved against the patched RTL by the team's equivalence tool,
  every own check passing on its layout, and its views, changed masks and abstract comparison in the hand-off
  (record in `runs/release_1_2.rst`);
- the exact edge at which a `CONFIG` write reaches the core, in the interface, and a bench case for kind 3 reports
  across the wrap of the ID ring (`overflow_report_youngest`), which found no fault;
- the release run s16: `make signoff` and `make handoff` from a clean checkout of the release commit, for release
  1.1's layout and for the ECO;
- run s19 from a clean checkout of commit 766937e: `make signoff` gave SIGNOFF PASS for both layouts with the
  netlist and both final DEFs equal to s16's, `make handoff` passed every check on both layouts with the clocks of
  each hand-off SDC checked against the configuration, and every hand-off and own bad input failed as it must, the
  hand-off SDC with the other grade's clock among them; the own bad input of the power analysis did so once commit
  9080579 made it build its inputs first (`runs/signoff_s19.txt`);
- the core clock's functional period as one setting of each sign-off configuration, which every step reads and the
  hand-off SDC check compares with the configuration and its limits. Rebuilt from an empty build folder, the
  netlist and both DEFs equal those of run s16, and a placement at 0.909 ns carries that period through synthesis
  and every stage (record in `runs/grade_trial.rst`);
- the testbench at any core clock period: the fabric clock at its own 2.5 ns, resets of the specification's minimum
  from both periods, cycle numbers counted on clock edges, a `CONFIG` write on a coinciding edge and a fabric reset
  while `SWEEP_EN` holds swept IDs; every run passes at 0.8, 0.909, 1.0 and 1.25 ns on the RTL and on the ECO's
  copy at four, six and eight line buffers, and at 1.0 ns the RTL's runs are as before (run b19, record in
  `runs/bench_periods.rst`);
- the 1.1 GHz grade of release 1.3 (run g1): its own sign-off configuration with the locked grade limits and a
  `[frozen]` table on release 1.1's pins, pin order and outline, its own build folder, a layout that meets 909 ps
  with release 1.1's floorplan and a placed repair free to rebuild cones of logic, SIGNOFF PASS, every own check,
  the proof of its routed netlist against release 1.2's RTL, coverage and mutants recorded on its configuration,
  and the locked bench on its RTL at 0.909 ns in `make ci` (record in `runs/grade_closure.rst`);
- the east-edge input paths of the grade (Maluku-L1D Design Review, point G5): one hold cell on each data input,
  27.2 ps of setup at SS and 23.3 ps of hold at FF on the worst (run g1);
- the grade's hand-off (run h1 on g1's layout): every view and check of release 1.2's hand-off with the hand-off
  SDC checked against the grade's 909 ps, an abstract equal to release 1.1's, the insertion delay at SS, TT and FF
  beside release 1.1's (the slot's `core_clk` branch is shortened by 14.2, 9.3 and 6.5 ps), the IR maps, every
  hand-off bad input failing as it must with the other grade's 1000 ps among them, and the power of shift
  (8.81 mW), a capture cycle (2.96 mW) and reset (8.52 mW) at TT (run p22);
- the release run r22 of release 1.3 from a clean checkout of commit 6b946eb: SIGNOFF PASS for the base, the ECO and
  the grade with every own check, the 1.0 GHz files equal to run s16's and the grade's to run g1's, the hand-off of
  all three layouts, 32 hand-off and 14 own bad inputs failing as they must, and the grade's power by mode equal to
  run p22's (`runs/release_1_3.rst`).

Open:
- mutant 98 of the control draw survives the bench; no legal sequence shows it at the ports, and its check on the
  block (`make mutant-proof-98`) ended undecided after an hour at 154 cycles, short of the first ID release (record
  in `runs/mutants.rst`);
- the core clock skew rose from 38.1 to 46.6 ps, more than a tenth of its margin, as the tree builder spent skew on
  data paths within its 50 ps bound (record in `runs/release_1_1.rst`);
- kind 3 reports of squashed versions come up in the random runs only now and then (0 or 1 a run), and a kind 2
  report of the copy engine is checked for its version only (record in `runs/report_kinds.rst`);
- after a pass that frees IDs the sweeper starts one more full pass, since its pass-done flag is registered; no
  rule is broken, but it costs port slots and power (found while writing `sweep_hold_release`, not changed);
- the bench shows a `CONFIG` write taking effect at the third `core_clk` edge only, never the fourth, since
  simulation has no metastability;
- `make power-modes` was not run again for release 1.2, whose two gates draw nothing in those modes beyond their
  leakage and the toggles of `SWEEP_EN`'s repeater;
- sign-off counts the ECO's new V1 vias onto the spares' pins as M1 changes, so M1 is not in the ECO's kept layers,
  though its mask is unchanged by the XOR of the two GDS files;
- the routing trial of the abstract covers two blocks only, not the chip's 32 instances, nor abutment, and only
  routers that take the obstructions as the abstract draws them;
- the installed timer takes the transition of an arc from a held input into a gate's output, so a top timed with the
  models can read a few picoseconds more slack than flat timing of the block; the models were checked with those
  arcs removed on both sides;
- the grade's setup margin at SS is 8.6 ps (run g1), on the enable of the write-back beat's clock gate, which the
  tree clocks 184 ps before the registers' mean arrival (Maluku-L1D Design Review, point G6); the grade's layout
  comes from one draw of the flow;
- the ECO's bench reaches its sweep hold trials at 1.25 ns only by running the fabric clock at 2.501 ns for 625
  periods, half a core period of phase, and its aimed trials rely on the sweeper waiting one cycle for each
  request on the port, which the bench assumes and does not check; the bench serves fabric periods of 1.5 to 10
  core periods (1.5 to 5 on the ECO's copy), and the upper bounds are the largest ratios run, not derived;
- a reset meeting a `core_clk` edge was not reproduced on release 1.2's bench at 0.909 ns (the closest came 11 ps
  after an edge); the bench now moves any reset edge within 10 ps of a clock edge (record in
  `runs/bench_periods.rst`).

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Rumur for the protocol models, SymbiYosys for the check of
mutant 98, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and roles
`tools/README.rst` lists. The IR maps are drawn with matplotlib, which `make handoff` installs from PyPI into a
virtual environment in `build/venv` (versions pinned in `scripts/requirements.txt`).

The core clock's functional period belongs to the sign-off configuration. The `vars` of its two `[[mode]]` entries
give it as `CORE_FUNC_PERIOD_PS` (1000 in both configurations of release 1.2, 909 in the grade's), and sign-off
sets it when it reads the constraints of each mode. The Makefile reads it from `SIGNOFF_CONFIG` with `scripts/config_period.py`, which fails
when the modes disagree, when the configuration's `design.json` gives `core_clk` another period or when the period
is longer than the limits allow, and exports it as `CORE_FUNC_PERIOD_PS` and `CORE_FUNC_PERIOD_NS` to synthesis,
the layout stages, the hand-off, the power modes and the scan shift. The constraints stop when it is not set. The
crossings and the raw resets are bounded by one core period in both modes. A grade at another frequency therefore
needs a configuration of its own (modes, `design.json` and limits), and no edit of the constraints. The 1.1 GHz
grade's design description is generated into `build/grade1100/` from the ECO's patched copy of the RTL and bench,
with the grade's period, and its flow settings (`flow/config_1100.mk`) include the base's and change only the
repair hooks.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): lock, design, bench, coverage and mutants by the sign-off command, the bench on the ECO's patched copy, the bench on the grade's RTL at 0.909 ns, the proof of mutant 97, then synthesis, placement with the spare cells, equivalence of the placed netlist, the early sign-off of the placed layout and the floorplan, spare and scan checks |
| `make signoff` | every stage of release 1.1 to GDS, the ECO of release 1.2 on it, and the 1.1 GHz grade to GDS in `build/grade1100/`, the whole sign-off run of each, the proofs of the ECO's and the grade's routed netlists against release 1.2's RTL and the project's own checks on all three layouts |
| `make signoff-grade`, `make grade-TARGET` | the grade alone: its layout, sign-off, proof and own checks; and any other target of this Makefile run on the grade, with its configuration, design description and settings (for example `make grade-place`, `make grade-check-clock-tree`) |
| `make handoff` | GDS, abstract LEF, timing models and SPEF per corner, netlists, stand-alone SDCs, the spare list and the IR maps in `build/handoff/` and, for the ECO, in `build/handoff_eco1/` with the changed masks and the abstract's differences, all with their checks |
| `make handoff-grade`, `make check-handoff-grade-bad`, `make grade-power-modes` | the views of the 1.1 GHz grade with the same checks in `build/grade1100/handoff/`, its abstract against release 1.1's with the outline and pins kept, its clock insertion at every corner beside release 1.1's and its IR maps (`make handoff` runs this too), then every hand-off bad input on the grade's views, the other grade's clock at 1000 ps among them, and the grade's power in shift, capture and reset |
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
| `flow/` | floorplan, pins, power grid, scan, spare cells, clock tree, ECO and hand-off scripts |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks, the spare list, and the macro view and bump generators |
| `signoff/` | the sign-off configurations of the base, of the ECO and of the 1.1 GHz grade, their shared part and the locked limits |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs, run records, sign-off figures and layout pictures |
