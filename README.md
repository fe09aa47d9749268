# Maluku-L1D

Maluku-L1D is the level-one data cache of a speculative-thread server core: 32 KiB in 64 sets of eight ways with
64-byte lines, one load or store per cycle, and a private copy of a line for every speculative version that writes
it. It is one flat hard block, `maluku_l1d`, in ASAP7, with eight data macros, one tag macro and four metadata
register files. The Maluku-L1D Specification and the Maluku-L1D Interface in `doc/` describe it.

![Routed layout at 1.0 GHz](runs/maluku_l1d.route.png)

The block is signed off in three configurations, each laid out anew in release 1.6 from one RTL. The 1.0 GHz block
takes release 1.1's slot with its outline and pins, the 1.1 GHz grade keeps that slot's outline, pins and pin order
with masks of its own, and the derivative is the same function at 1.0 GHz in a slot 1.2 times as tall as wide, with
its own outline, pins, masks and abstract (Maluku-L1D Specification, section Derivative in a tall slot).

| Level | Slot (die) | Core clock | Release | Commit | Run | Verdict |
|---|---|---|---|---|---|---|
| `maluku_l1d` | release 1.1's, 219.888 x 183.6 um | 1.0 GHz | 1.6 | 2a601b7 | r32 | SIGNOFF PASS |
| `maluku_l1d_1100` | release 1.1's, 219.888 x 183.6 um | 1.1 GHz (909 ps) | 1.6 | 2a601b7 | r32 | SIGNOFF PASS |
| `maluku_l1d_tall` | tall, 183.6 x 219.78 um | 1.0 GHz | 1.6 | 2a601b7 | r32 | SIGNOFF PASS |

Release 1.6 is commit 2a601b7. Its release run r32, one `make signoff` from a clean clone of that commit, printed
SIGNOFF PASS for all three levels, ran every own check on all three layouts and proved each routed netlist against
the RTL (`runs/release_1_6.rst`, `runs/signoff_r32.txt`). The figures below are those of run r32 unless a cell names
another run. Release 1.6 mends the ready rule of the load-store port (Maluku-L1D Design Review, point P9), so that
stores into existing copies are refused only in their drains' held slots, in the RTL of every level. Release 1.2's
metal-only ECO of release 1.1's layout is no longer a level, since its fix
(point P3) is part of the RTL: its patches (`eco/`), scripts and make rules (`flow/eco1*`, `flow/handoff_eco1.mk`,
`scripts/eco1_checks.mk`, `tools/eco1.mk`) and configuration (`signoff/maluku_l1d_eco1.toml`) stay in the repository
outside the build and CI, and run at commit 6624e18. The commits after 2a601b7 add the bench case
`ahb_transfer_start` (Maluku-L1D Design Review, point P10) and change documents, run records and pictures. Run r33,
one `make signoff` from a clean clone of commit d5a4cf2, which holds the case, printed SIGNOFF PASS for all three
levels with check lines, figures and own checks equal to run r32's (`runs/signoff_r33.txt`). The history of each
release is in the Maluku-L1D Release Notes (`doc/release.rst`).

## Targets and results

| Target | Limit | `maluku_l1d` | `maluku_l1d_1100` | `maluku_l1d_tall` |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, func | no negative slack | +64.1 ps at 1.0 ns | +16.0 ps at 909 ps | +89.2 ps at 1.0 ns |
| Setup in shift (100 MHz) at SS | no negative slack | +571.4 ps | +499.4 ps | +577.4 ps |
| Hold at SS, both modes | no negative slack | +37.1 ps | +36.9 ps | +40.0 ps |
| Hold at FF, both modes | no negative slack | +15.9 ps | +16.2 ps | +15.7 ps |
| Static drop at workload power (sign-off) | 2.4% per rail | VDD 1.83%, VSS 1.76% at 78.3 mW | VDD 2.01%, VSS 1.95% at 86.5 mW | VDD 1.96%, VSS 1.69% at 78.7 mW |
| Static drop at 1.25 x workload power (IR map) | 3% per rail | VDD 2.28%, VSS 2.20% | VDD 2.51%, VSS 2.43% | VDD 2.45%, VSS 2.11% |
| Core clock skew at SS | 80 ps | 39.0 ps (own script); port registers 19.1 ps against 50 ps (sign-off) | 33.8 ps (own script); port registers 18.8 ps against 45.5 ps (sign-off) | 32.1 ps (own script); port registers 15.1 ps against 50 ps (sign-off) |
| Core clock insertion delay at SS | 350 ps | 317.0 ps (own script) | 318.0 ps (own script) | 338.7 ps (own script) |
| Clock slew at registers, TT | 60 ps | 41.1 ps | 39.8 ps | 45.3 ps |
| SLVT share | at most 32% of cells | 13.7% of 55,555 cells (own script) | 25.0% of 56,179 cells (own script) | 6.9% of 58,067 cells (own script) |
| Hit data after acceptance | at most 5 cycles | 4 cycles (bench at 1.0 ns) | 4 cycles (bench at 0.909 ns) | 4 cycles (bench at 1.0 ns) |
| Lost cycles in the workload | 0 | 0 | 0 | 0 |
| Port refusals of stores into existing copies | one per drain (requirements' throughput) | `store_hits_refused_cycles`: 24 refusals and 120 cycles for 96 accesses in groups of two stores and six loads; 96 for 96 stores | the same case at 0.909 ns | the same case |
| Commit or squash visible to the next access | every access | checked by every bench run | checked by every bench run at 0.909 ns | checked by every bench run |
| No ID released while `SWEEP_EN` is 0 | every release | checked edge by edge by `sweep_hold_release` | the same case at 0.909 ns | the same case |
| Function at the ports (Design Review, P4 to P10) | every case | the bench cases pass on the RTL and on the routed netlist (run r33), and `make config-reset-check` passes on the RTL | the bench cases at 0.909 ns | the bench cases |
| Macro power for the drop analysis | 6, 5 and 3 mW (6.601, 5.501 and 3.301 mW in the grade) | 65.1 mW in all | 71.6 mW in all | 65.1 mW in all |
| Placed cells | at most 96,000 (about 48,000 estimated) | 55,555 with `LINE_BUFFERS` = 4, 784 of them spares | 56,179, 784 of them spares | 58,067, 784 of them spares |
| Starting utilization | 53% | 54.8% at placement (own script), 55.6% final | 54.7% at placement (own script), 56.1% final | 52.95% by the outline (specification); 55.3% at placement (own script), 56.1% final |
| Die area | 40,371 to 40,372 um2; tall slot 40,300 to 40,402 um2 | 40,371.4 um2 | 40,371.4 um2, outline, pins and pin order of the 1.0 GHz block (`[frozen]`) | 40,351.6 um2 |
| Spare cells | the plan of the specification, section Spare cells | 784 in 28 clusters, none in use | 784 in 28 clusters, none in use | 784 in 28 clusters, none in use |
| Equivalence of the routed netlist | proved | against the RTL, by sign-off and by the project's proof | the same | the same |
| Coverage | 90% of lines and branches | 100%, one guard excluded with its reason | 100% | 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (97 and 98 survive); mutant 97 proven equivalent, 98 open | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| Scan shift through every chain | nine chains | all nine pass, the 56 spare flip-flops outside them (own script) | all nine at 909 ps | all nine at 1000 ps |
| Four-state reset check, RTL and routed netlist | no X after reset | passes | passes | passes |
| Floorplan, spare and settings check | every rule of the slot | 8,129 checks pass (own script) | 8,129 checks pass (own script) | 8,264 checks of the tall slot's split rows pass (own script) |

Every macro path rests on the kit's typical-only SRAM views, so the slack, power and drop figures that touch them
are estimates. The drop assumes bump pads of about 16 um, tiled by feed points on their own net's straps. The IR
maps over the bump plan are `runs/ir_map_vdd.png` and `runs/ir_map_vss.png` (1.0 GHz block),
`runs/ir_map_1100_vdd.png` and `runs/ir_map_1100_vss.png` (grade), and `runs/ir_map_tall_vdd.png` and
`runs/ir_map_tall_vss.png` (derivative). The table of runs is `runs/runs.csv`, and `runs/` holds a record of each
run that decided something.

## Status

The RTL was frozen at commit c09fff6 and has changed since only for failing tests: points O2 and P1, release 1.2's
fix (P3), the five mends of release 1.5 (P4 to P8) and the mend of release 1.6 (P9), each with the bench case or
check that failed before it (Maluku-L1D Design Review).

Closed:
- every level of releases 1.0 to 1.5, with the runs and changes that the release notes list;
- back-to-back stores into existing copies losing port cycles to release 1.5's pending-allocation ready rule (P9):
  the table has four entries and the rule allows three pending allocations, stores in S1 and S2 and accepted stores.
  `store_hits_refused_cycles` fails on release 1.5's RTL (48 refusals and 144 cycles for 96 accesses in groups of
  two stores and six loads, against 24 drains) and passes on the mended RTL and on the routed netlist of every level
  (`runs/release_1_6.rst`); first stores that need new copies all take effect, with 48 refused cycles in
  `first_stores_back_to_back` against 128 before;
- address phases that the AHB port must not take (P10): case `ahb_transfer_start` drives transfers of a second
  slave at the block's offsets, IDLE and BUSY with `ahb_hsel` high, and transfers held while the second slave inserts
  wait states, and checks that none is taken and that SEQ is served as NONSEQ. It fails on five one-line copies of the
  transfer rule, among them `ahb_hsel || ahb_hready && ahb_htrans[1]`, which the earlier bench passed, and passes on
  the RTL and on the routed netlist of every level in run r33 (`runs/mutants.rst`);
- the release run r32 of release 1.6: one `make signoff` from a clean clone of commit 2a601b7 (1 h 21 min),
  SIGNOFF PASS for all three levels, every own check on all three layouts, each routed netlist proved against the
  RTL, and the 1.0 GHz block's hand-off views and their bad inputs in the same clone;
- the hand-off of release 1.6 in the same clone: the 1.0 GHz block's views beside the sign-off, then one
  `make handoff` (exit 0 after 1 h 14 min) with the grade's and the derivative's views, every check passing, the
  routing trials of two blocks of each abstract, the grade's abstract equal to the 1.0 GHz block's in outline and
  pins, the clock insertion tables and the IR maps; the hand-off bad inputs of each level (8, 10 and 8) fail as they
  must (`runs/release_1_6.rst`).

Open:
- a hand-made mutant of the S2 merge of S3's metadata write in the read-bit row (read bit 7 of way 7), which the
  sign-off command's draw does not hold, is caught by no run (`runs/mutants.rst`);
- the test of P5 covers a spacing of one cycle between the miss and the store, and no random run holds two probes in
  the block at once; the crossing bench of P8 does not cover `LOG` reads at the reset, the 0.909 ns period or a fall
  exactly on an edge;
- the test of P9 runs stores of the head into two lines; it does not cover speculative versions or stores that
  merge into one queue entry, and the workload's lost-cycle count credits three held slots to every store hit, where
  a store into an existing copy holds one, so a workload with stores would hide refusals (the workload runs no
  stores);
- the bench's second AHB slave answers OKAY only, with a fixed number of wait states, and no `CONFIG` write of the
  block is driven with the next address phase held behind its own wait states;
- mutant 98 of the control draw survives the bench; no legal sequence shows it at the ports, and its check on the
  block (`make mutant-proof-98`) ended undecided after an hour at 154 cycles on release 1.4's RTL and was not run on
  release 1.6's (record in `runs/mutants.rst`);
- kind 3 reports of squashed versions come up in the random runs only now and then, and a kind 2 report of the copy
  engine is checked for its version only (record in `runs/report_kinds.rst`);
- after a pass that frees IDs the sweeper starts one more full pass, since its pass-done flag is registered;
- the bench shows a `CONFIG` write taking effect at the third `core_clk` edge only, never the fourth, since
  simulation has no metastability; a reset meeting a `core_clk` edge was not reproduced at 0.909 ns (record in
  `runs/bench_periods.rst`);
- the routing trial of the abstract covers two blocks only, not the chip's 32 instances, nor abutment;
- the installed timer takes the transition of an arc from a held input into a gate's output, so a top timed with the
  models can read a few picoseconds more slack than flat timing of the block;
- the bench reaches its sweep hold trials at 1.25 ns only by running the fabric clock at 2.501 ns for 625 periods,
  and its aimed trials rely on the sweeper waiting one cycle for each request on the port, which it does not check;
  the fabric periods served, 1.5 to 10 core periods, are the largest ratios run, not derived;
- the power by mode (shift, capture, reset) was not measured on the layouts of release 1.5 or 1.6
  (`make power-modes`, `make grade-power-modes`, `make tall-power-modes`);
- the grade's setup margin at SS is 16.0 ps at 909 ps (28.3 ps in release 1.5, on the same path from
  `l2_fill_valid`), and every level's layout comes from one draw of the flow.

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Rumur for the protocol models, SymbiYosys for the check of
mutant 98, and the team's synthesis, place-and-route, simulation and equivalence tools, whose versions and roles
`tools/README.rst` lists. The IR maps are drawn with matplotlib, which `make handoff` installs from PyPI into a
virtual environment in `build/venv` (versions pinned in `scripts/requirements.txt`).

A full `make signoff` needs about 20 GB of free disk and 24 GB of free memory: in run r32 its build folder grew to 15 GB
with the 1.0 GHz block's hand-off, and the machine's memory in use peaked at 23.0 GB with that hand-off beside the
sign-off and at 19.3 GB before it (`runs/release_1_6.rst`).

The core clock's functional period belongs to the sign-off configuration, as `CORE_FUNC_PERIOD_PS` in the `vars` of
both `[[mode]]` entries (1000 for the 1.0 GHz block and the derivative, 909 for the grade). The Makefile reads it
from `SIGNOFF_CONFIG` with `scripts/config_period.py`, which fails when the modes disagree, when the configuration's
`design.json` gives `core_clk` another period or when the period is longer than the limits allow, and exports it to
synthesis, the layout stages, the hand-off, the power modes and the scan shift. A level at another frequency or in
another slot therefore needs a configuration of its own, and no edit of the constraints. The grade and the
derivative have their design descriptions generated into `build/grade1100/` and `build/tall/` from `design.json`,
and flow settings of their own (`flow/config_1100.mk`, `flow/config_tall.mk`). The
derivative's floorplan is selected by `FLOORPLAN_SLOT` and `FLOORPLAN_ROWS`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): lock, design, bench, coverage and mutants by the sign-off command, the bench at the grade's 0.909 ns, the AHB port's core-reset bench, the proof of mutant 97, synthesis, placement with the spare cells, equivalence of the placed netlist, the early sign-off of the placed layout and the floorplan, spare and scan checks; beside them, in a make of its own, the derivative's lock and design items and its flow through placement with the same checks and its bump feed points |
| `make signoff` | the 1.0 GHz block to GDS, the grade and the derivative to GDS in their own folders, the whole sign-off run of each, the proof of each routed netlist against the RTL, the project's own checks on all three layouts and the AHB port's core-reset bench |
| `make signoff-grade`, `make grade-TARGET` | the grade alone (layout, sign-off, proof and own checks), and any other target run on the grade with its configuration, design description and settings (for example `make grade-place`) |
| `make signoff-tall`, `make tall-TARGET` | the derivative alone, in `build/tall/`, and any other target run on it (for example `make tall-place`, `make tall-check-clock-tree`) |
| `make handoff` | GDS, abstract LEF, timing models and SPEF per corner, netlists, stand-alone SDCs, the spare list and the IR maps in `build/handoff/`, and the hand-offs of the grade and the derivative, all with their checks |
| `make handoff-grade`, `make check-handoff-grade-bad`, `make grade-power-modes` | the grade's views with the same checks, its abstract against the 1.0 GHz block's, its clock insertion beside the 1.0 GHz block's and its IR maps; every hand-off bad input on its views; its power in shift, capture and reset |
| `make handoff-tall`, `make check-handoff-tall-bad`, `make tall-power-modes` | the derivative's views in `build/tall/handoff/` with the same checks, its abstract checked on its own, its clock insertion beside the 1.0 GHz block's and its IR maps; every hand-off bad input on its views; its power in shift, capture and reset |
| `make config-reset-check` | the AHB port, the configuration crossing, the log and the synchronizers as wired in the block, with either path of the core reset delayed, over the handshake of two `CONFIG` writes |
| `make power-modes` | the power of the shift mode, of a capture cycle and of the block held in reset, on the final layout at TT |
| `make check-bad-inputs` | every own check on its bad input, each expected to fail with its message |
| `make bench`, `make bench-sizes` | the bench runs at the configuration's core period (`BENCH_PERIOD_NS`), and the bench at 6 and 8 line buffers |
| `make bench-periods` | every run at 0.8, 0.909, 1.0 and 1.25 ns on the RTL at 4, 6 and 8 line buffers |
| `make model` | the protocol models |
| `make mutant-proofs`, `make mutant-proof-98` | sequential equivalence of mutant 97 against the released lookup unit, and the check of mutant 98 on the block, which ends undecided and is open |
| `make reset-xcheck`, `make scan-shift`, `make slvt-share NETLIST=...`, `make check-clock-tree` | the four-state reset check, the scan shift through every chain, the SLVT share, skew and insertion delay |

Stages are rebuilt when the content of their inputs changes. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macro and clock-gate simulation models |
| `tb/` | the testbench, its reference model, the reset check bench and the AHB port's core-reset bench |
| `eco/` | the RTL and bench patches of release 1.2's ECO, its table of spares in use and the make rules of its patched copy, outside the build (they run at commit 6624e18) |
| `model/` | the protocol models |
| `formal/` | the sequential equivalence runs of the surviving mutants |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan of each slot, pins, power grid, scan, spare cells, clock tree, the grade's and the derivative's settings and makes, hand-off scripts, and release 1.2's ECO stage outside the build |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks, the spare list, and the macro view and bump generators |
| `signoff/` | the sign-off configurations of the 1.0 GHz block, the 1.1 GHz grade and the tall-slot derivative, their shared part and the locked limits, and release 1.2's ECO configuration outside the build |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the table of runs, run records, sign-off figures and layout pictures |
