# Maluku-L1D

Maluku-L1D is the level-one data cache of a speculative-thread server core: 32 KiB in 64 sets of eight ways with
64-byte lines, one load or store per cycle, and a private copy of a line for every speculative version that writes
it. It is built as one flat block, `maluku_l1d`, in ASAP7 at 1.0 GHz, with eight data macros, one tag macro and four
metadata register files. The Maluku-L1D Specification and the Maluku-L1D Interface in `doc/` describe it.

![Routed layout](runs/maluku_l1d.route.png)

The block is **signed off** at release 1.0. Run s12, `make signoff` from a clean checkout of commit a0dfd52,
printed **SIGNOFF PASS**, and every own check of the project passed in it. `make handoff` then built every view, and
every check of the views passed.

## Targets and results

All figures come from the release run s12 at commit a0dfd52 (`make signoff` and `make handoff` from a clean
checkout), unless the row says otherwise. The runs are listed in `runs/runs.csv`, `runs/signoff_s12.txt` holds the
run's check lines, `runs/release_1_0.rst` records the release runs, and `runs/` holds a record of each run that
decided something. The release note is in `doc/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, func | no negative slack | +54.5 ps | s12 |
| Hold, SS and FF, func and shift | no negative slack | +38.9 ps at SS, +16.2 ps at FF (both modes) | s12 |
| Setup in shift (100 MHz), SS | no negative slack | +556.7 ps | s12 |
| Static IR drop per rail at 1.25 x workload power | 3% | VDD 2.27%, VSS 2.20% (1.82% and 1.76% at the workload's 77.7 mW, against 2.4%) | s12 |
| Core clock skew | 80 ps | 38.1 ps at SS (own script); port registers 15.0 ps (sign-off, 50 ps bar) | s12 |
| Core clock insertion delay | 350 ps | 318.5 ps at SS (own script) | s12 |
| Clock slew at registers | 60 ps at TT (sign-off) | 41.1 ps | s12 |
| SLVT share | at most 32% of cells | 8.5% of 53,931 cells (own script) | s12 |
| Hit data after acceptance | at most 5 cycles | 4 cycles (`FIGURE hit_latency`) | s12, bench workload |
| Lost cycles in the workload | 0 | 0 | s12 |
| Commit or squash visible to the next access | every access | checked by every bench run | s12 |
| Macro power for the drop analysis | 6, 5 and 3 mW | 65 mW in all, as stated | s12 |
| Placed cells | about 48,000 (estimate) | 53,931 with `LINE_BUFFERS` = 4, the fewest allowed; the split is in the specification, section Cell count | s12 |
| Starting utilization | 53% | 52.6% (cells after scan and macros over the core, at the floorplan); 54.9% final | s12 |
| Coverage | 90% of lines and branches | 100% of 1,572 lines and 530 branches, one guard excluded with its reason | s12 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; the two left argued invisible at the ports | s12 |
| Scan shift through every chain | nine chains | all nine pass on the routed layout (own script) | s12 |

Every macro path rests on the kit's typical-only SRAM views, so the slack and power figures that touch them are
estimates. The drop assumes bump pads of about 16 um, tiled by feed points on their own net's straps. The IR maps
of the drop over the bump plan are `runs/ir_map_vdd.png` and `runs/ir_map_vss.png`.

## Status

RTL freeze is declared at commit c09fff6. The outline was then set from the frozen RTL: core 217.728 x 181.44 um,
die 219.888 x 183.6 um (40,371 um2), as the specification derives, and it stands in the locked limits. A later RTL
change needs a reason from a report, a review or a failing test. One was made, at commit 0ffe1cc: a new bench case
found that the report check of a miss did not see a registered squash, which the specification's check names
(record in `runs/report_check_squash.rst`).

Closed:
- the specification, the interface, the design review with the plan's and the second review's cases and the points
  found in the RTL (O1 to O4, each with a bench case), and the protocol models (`make model`, outside CI), also in
  the RTL's miss-request order, in which each review fix fails when it is removed;
- the RTL of every unit and a self-checking bench of eight runs, all passing at four, six and eight line buffers,
  with full coverage and mutants caught;
- constraints by mode, synthesis, scan (nine chains, regrouped by clock leaf after the tree), floorplan, power grid
  to M9 under the bumps, placement, clock tree, routing, ECO and GDS;
- hold cells cut from 5,735 to 2,389 and hold at FF raised from 2.0 to 13.5 ps on the frozen RTL (record in
  `runs/hold_closure.rst`); the changed netlist has 3,058 and 16.2 ps;
- every own check and every hand-off check seen to fail on a bad input (`make check-bad-inputs`,
  `make check-handoff-bad`, records in `runs/own_checks.rst` and `runs/release_1_0.rst`);
- the hand-off views with their checks: the GDS equal to the flow's outside the macro cells, and the six timing
  models within 1.1 ps of flat timing on every port, both sides timed without the arcs from inputs that the mode
  holds constant (record in `runs/handoff_models.rst`);
- a routing trial of the abstract LEF: two blocks, one mirrored about the vertical axis, joined by 1,457 nets, routed
  with no DRC fault and no open net (record in `runs/lef_trial.rst`); it runs in `make handoff`;
- the power of the shift mode, of a capture cycle and of the block held in reset (`make power-modes`, record in
  `runs/power_modes.rst`); the capture cycle was added after the release commit (run p13 on the layout of s12);
- the release run s12: `make signoff` and `make handoff` from a clean checkout of the release commit.

Open:
- two mutants of the control draw survive the bench; both are argued invisible at the ports by reading the RTL,
  without a proof (record in `runs/mutants.rst`);
- the bench's global check that no report names a version squashed two or more cycles before its pulse is reached
  by few reports in the random runs (it fails on the RTL before the fix, in the directed run);
- the routing trial of the abstract covers two blocks only, not the chip's 32 instances, nor abutment, and only
  routers that take the obstructions as the abstract draws them;
- the installed timer takes the transition of an arc from a held input into a gate's output, so a top timed with the
  models can read a few picoseconds more slack than flat timing of the block (5.9 ps on one port in shift at SS);
  the models were checked with those arcs removed on both sides.

## Use

The tools the project needs are the `signoff` command (the project's sign-off), Verilator, Yosys, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, Rumur for the protocol models, and the team's synthesis,
place-and-route, simulation and equivalence tools, whose versions and roles `tools/README.rst` lists. The IR maps
are drawn with matplotlib, which `make handoff` installs from PyPI into a virtual environment in `build/venv`
(versions pinned in `scripts/requirements.txt`).

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the CI test command): lock, design, bench, coverage and mutants by the sign-off command, then synthesis, placement, equivalence of the placed netlist, the early sign-off of the placed layout and the floorplan and scan checks |
| `make signoff` | every stage to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | GDS, abstract LEF, timing models and SPEF per corner, netlists, stand-alone SDCs and the IR maps in `build/handoff/`, with their checks |
| `make power-modes` | the power of the shift mode, of a capture cycle and of the block held in reset, on the final layout at TT |
| `make check-bad-inputs` | every own check on its bad input, each expected to fail with its message |
| `make bench`, `make bench-sizes` | the bench runs, and the bench at 6 and 8 line buffers |
| `make model` | the protocol models |
| `make mutant-proofs`, `make mutant-proof-98` | sequential equivalence of mutant 97 against the released lookup unit, and the check of mutant 98 on the block, which ends undecided and is open |
| `make reset-xcheck`, `make scan-shift`, `make slvt-share NETLIST=...`, `make check-clock-tree` | the four-state reset check, the scan shift through every chain, the SLVT share, skew and insertion delay |

Stages are rebuilt when the content of their inputs changes. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/models/` with the macro and clock-gate simulation models |
| `tb/` | the testbench, its reference model and the reset check bench |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, ECO and hand-off scripts |
| `tools/` | everything that names the team's own tools |
| `scripts/` | the project's own checks and the macro view and bump generators |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs, run records, sign-off figures and layout pictures |
