==========================
Maluku-L1D Release Notes
==========================

Changes after release 1.6
=========================

The bench has case ``ahb_transfer_start`` in its ``ahb`` run (Maluku-L1D Design Review, point P10). A second slave
on the bench's fabric bus drives ``ahb_hready`` while it owns the data phase, and the case shows that the port takes
no address phase without ``ahb_hsel``, ``ahb_hready`` and NONSEQ or SEQ. The RTL, the layouts and the figures of
release 1.6 are unchanged. Run r33, one ``make signoff`` from a clean clone of commit d5a4cf2, printed SIGNOFF PASS
for all three levels with the new case on the RTL and on every synthesized and routed netlist, and with the check
lines and figures of run r32.

Release 1.6
===========

Release 1.6 mends one fault of the block's function at the load-store port (Maluku-L1D Design Review, point P9):
release 1.5's ready rule refused the port for back-to-back stores that needed no new copy. Each level is laid out
anew from the mended RTL: the 1.0 GHz block in release 1.1's slot, the 1.1 GHz grade and the tall-slot derivative.
The block's outline, pins, clocks, modes, corners, limits and targets are unchanged at every level. No target was
relaxed.

Changes from 1.5
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - RTL
     - the pending-allocation table has four entries, and the ready rule allows three pending allocations, stores in
       S1 and S2 and accepted stores, counted on registers. Stores into existing copies are refused only in their
       drains' held slots, and every accepted store still finds an entry (P9).
   * - bench
     - ``store_hits_refused_cycles`` counts the refused cycles of runs of 96 accesses of the head into its own copies
       against the drains' held slots. It fails on release 1.5's RTL.
   * - documents
     - the specification's copy allocation, held slots and throughput; the statement of release 1.2's patches in the
       section Metal-only change of release 1.2.

Sign-off
--------

Release 1.6 is commit 2a601b7. Run r32, one ``make signoff`` from a clean clone of that commit with an empty build
folder, printed SIGNOFF PASS for the 1.0 GHz block (27 checks), the grade (28) and the derivative (27), ran every own
check on all three layouts, proved each routed netlist against the RTL and passed the AHB port's core-reset bench.
The run recorded its figures in ``runs/signoff.csv``, so its record check compared nothing. In the same clone every
own bad input failed as it must, ``make handoff`` made and checked the views of all three levels, and the hand-off
bad inputs of each level failed as they must (release 1.6 run record).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Target
     - Limit
     - 1.0 GHz block
     - Grade (909 ps)
     - Derivative
   * - setup at SS, functional mode
     - 0
     - +64.1 ps
     - +16.0 ps
     - +89.2 ps
   * - setup at SS, shift mode
     - 0
     - +571.4 ps
     - +499.4 ps
     - +577.4 ps
   * - hold at SS and FF, both modes
     - 0
     - +37.1 and +15.9 ps
     - +36.9 and +16.2 ps
     - +40.0 and +15.7 ps
   * - static drop at workload power (sign-off)
     - 2.4%
     - 1.83% and 1.76% at 78.3 mW
     - 2.01% and 1.95% at 86.5 mW
     - 1.96% and 1.69% at 78.7 mW
   * - static drop at 1.25 times (IR map)
     - 3%
     - 2.28% and 2.20%
     - 2.51% and 2.43%
     - 2.45% and 2.11%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 39.0 and 317.0 ps
     - 33.8 and 318.0 ps
     - 32.1 and 338.7 ps
   * - SLVT share
     - 32%
     - 13.7%
     - 25.0%
     - 6.9%
   * - placed cells
     - 96,000
     - 55,555
     - 56,179
     - 58,067
   * - hit latency, lost cycles
     - 5, 0
     - 4, 0
     - 4, 0
     - 4, 0

The drops are VDD and VSS. The grade's worst setup path is still ``l2_fill_valid`` into the enable of the fill beat's
clock gate, now with 16.0 ps against 28.3 ps in release 1.5. The four-entry table adds 92 registers (8,949 clock
sinks of ``core_clk`` against 8,857), and the placed cells grew by 1,277, 553 and 2,926 at the three levels.

Limitations
-----------

* The grade's setup margin at SS is 16.0 ps, and every level's layout comes from one draw of the flow. Every figure
  that touches a macro rests on the kit's typical-only views.
* The power by mode (shift, capture, reset) was not measured on release 1.6's layouts.

Release 1.5
===========

Release 1.5 mends five faults of the block's function that show at its ports (Maluku-L1D Design Review, points P4 to
P8), and lays out each level anew from the mended RTL: the 1.0 GHz block in release 1.1's slot, the 1.1 GHz grade and
the tall-slot derivative. Release 1.2's change, made in the metal layers of release 1.1 until now, is part of the
RTL, so the ECO of release 1.2 is no longer a level of its own. The block's outline, pins, clocks, modes, corners,
limits and targets are unchanged at every level. No target was relaxed.

Changes from 1.4
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - RTL
     - five mends. The write-back buffer is not idle in the cycle in which a job starts it, so a probe waiting behind
       a header-only answer no longer overwrites that answer while ``l2_wb_ready`` is low (P4). A store to a shared
       line replays while S3 holds a miss in its set, instead of sending an upgrade into the way that the miss takes
       (P5). The ready rule also counts the pending allocations and the stores that may still need one, so every
       store that the port accepts finds an entry (P6). The sweeper's wait counter stays at zero while a sweeper job
       runs, so 32 cycles without a job pass between jobs under full load (P7). The fabric end of the crossings takes
       the core reset from the AHB port's register that gives ``CORE_IN_RESET``, one edge after it (P8). Release
       1.2's patch (P3) is applied to ``rtl/`` and ``tb/``.
   * - bench
     - a case for each mend, each failing on release 1.4's RTL (``probes_behind_wb_stall``,
       ``store_beside_set_miss``, ``first_stores_back_to_back``, ``sweep_pacing_full_load``) and a bench of the AHB
       port's core-reset paths with one path delayed (``make config-reset-check``, in CI and in ``make signoff``).
       ``r3_allocation_table_full`` now requires every store to take effect. The bench no longer drives version
       commands while ``core_rst_n`` is low, a fault that the mends' new timing uncovered.
   * - layout
     - every level laid out anew at ``FLOW_CORES=8`` with release 1.4's floorplans. A macro's clock buffer now hangs
       only from the nets above the leaves driven within 15 ps of the earliest, since the derivative's first layout of
       the mended RTL hung a metadata macro from a net one buffer deeper and reached 357.3 ps of insertion delay.
   * - levels
     - release 1.2's ECO (``maluku_l1d_eco1``) leaves ``make signoff``, ``make handoff`` and CI. Its patches in
       ``eco/``, its scripts and make rules in ``flow/``, ``scripts/`` and ``tools/eco1.mk`` and its configuration
       stay in the repository and run at commit 6624e18.
   * - documents
     - the specification's ready rule, copy allocation, replays, throughput, resets and minimum reset length, and its
       table of transitions; the interface's ``CONFIG`` ERROR at the first edge of a core reset, the reset sweep's
       version commands and the latency of ``LOG_OVERFLOW``; the rule that L2 sends no fill of a line between a probe
       of it and its answer.

Sign-off
--------

Release 1.5 is commit a7103ed. Run r31, one ``make signoff`` from a clean clone of that commit with an empty build
folder, printed SIGNOFF PASS for the 1.0 GHz block (27 checks), the grade (28) and the derivative (27), ran every own
check on all three layouts, proved each routed netlist against the RTL and passed the AHB port's core-reset bench.
The run recorded its figures in ``runs/signoff.csv``, so its record check compared nothing. In the same clone every
own bad input failed as it must, ``make handoff`` made and checked the views of all three levels, and the hand-off
bad inputs of each level failed as they must (release 1.5 run record).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Target
     - Limit
     - 1.0 GHz block
     - Grade (909 ps)
     - Derivative
   * - setup at SS, functional mode
     - 0
     - +96.2 ps
     - +28.3 ps
     - +90.9 ps
   * - setup at SS, shift mode
     - 0
     - +572.0 ps
     - +485.1 ps
     - +566.6 ps
   * - hold at SS and FF, both modes
     - 0
     - +36.7 and +15.7 ps
     - +38.7 and +16.2 ps
     - +35.2 and +14.0 ps
   * - static drop at workload power (sign-off)
     - 2.4%
     - 1.81% and 1.76% at 77.9 mW
     - 2.01% and 1.94% at 86.0 mW
     - 1.43% and 1.64% at 78.2 mW
   * - static drop at 1.25 times (IR map)
     - 3%
     - 2.27% and 2.20%
     - 2.51% and 2.42%
     - 1.79% and 2.05%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 41.5 and 321.5 ps
     - 39.3 and 307.0 ps
     - 30.9 and 333.4 ps
   * - SLVT share
     - 32%
     - 11.2%
     - 21.0%
     - 6.3%
   * - placed cells
     - 96,000
     - 54,278
     - 55,626
     - 55,141
   * - hit latency, lost cycles
     - 5, 0
     - 4, 0
     - 4, 0
     - 4, 0

The drops are VDD and VSS. The grade's worst setup path is now ``l2_fill_valid`` into the enable of the fill beat's
clock gate, with 28.3 ps. The path of the write-back beat's clock gate (Maluku-L1D Design Review, point G6), which
kept 8.6 ps in release 1.3, is no longer the worst.

Limitations
-----------

* Back-to-back stores into existing copies are taken two in four cycles, because the ready rule cannot tell them
  from stores that need a pending-allocation entry before S2 (mended in release 1.6).
* The cases that catch mutants 20 and 104, which survived run r31's bench, came after the release commit, as did the
  renaming of the clock insertion table's reference to ``block_1000``.
* Every level's layout comes from one draw of the flow, and every figure that touches a macro rests on the kit's
  typical-only views.

Release 1.4
===========

Release 1.4 adds ``maluku_l1d_tall``, a derivative of the block for a core tile that leaves the cache a slot 1.2
times as tall as it is wide. Its function and testbench are release 1.2's, ``core_clk`` runs at 1.0 GHz, and its
clocks, modes, corners, limits and targets are those of the 1.0 GHz block. It is a new base: its outline
(183.6 x 219.78 um die, 40,351.6 um2), pins, masks and abstract are its own and share nothing with release 1.1's
slot (Maluku-L1D Specification, section Derivative in a tall slot). The three levels of release 1.3 are built and
signed off beside it, unchanged. No target was relaxed.

Changes from 1.3
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - configuration
     - the derivative has a sign-off configuration of its own, with its locked limits (those of the 1.0 GHz block
       but for the die area of the tall outline), both modes at 1000 ps and no ``[frozen]`` table, since it keeps no
       pin, outline or mask of another level. It is built in a folder of its own by ``make tall-TARGET``.
   * - layout
     - a floorplan laid out from the data flow. Two row arrangements were placed and routed from the frozen RTL and
       compared: both data macro rows on the north edge, and the rows split between the north and south edges with
       the tag and metadata macros in a band between them. The split rows are taken, since the stacked rows routed
       every way bus of the upper row and every S1 address through the lower row's channels and left 12,748 gcell
       edges over the router's reserve. The metadata macros stand against the band's northern edge, under the M8
       straps of the bump row at y = 125 um. The grid keeps release 1.1's layers, widths and pitches and adds two M8
       pairs across the strip north of the last bump row, at y = 197.4 um. The clock nets above the leaves are held
       to M6 and M7. The pins are the derivative's own, over the whole length of the side edges, with the bus port in
       the channel of the south row's eastern pair (run record Floorplan of the tall slot). Release 1.1's floorplan
       is kept unchanged as the wide slot, and run v1 rebuilt the 1.0 GHz and grade netlists and DEFs from it equal
       byte for byte to run r22's.
   * - RTL and bench
     - none. The derivative's design description is made from release 1.2's patched copy, like the grade's.
   * - CI
     - the derivative's lock and design items and its flow through placement (the proof of the placed netlist, the
       floorplan and scan check, the early sign-off and the bump feed points against its grid) run in a make of their
       own beside the other landing checks, whose log follows theirs. The macro views are replaced whole, and only
       when they change, so that a sign-off running beside the call never reads a view half written.
   * - power modes
     - the empty shift report of run p22's first attempt was traced to the disk that the release run r22's sign-off
       had filled: the timer does not check the write of a redirected report, and on a full file system it leaves the
       report empty and exits with status 0. The timer's script now fails on an empty report, the rule then names the
       free space, and no mode starts with less than 1024 MB free. Shift and capture write their own chain plusargs,
       so that neither reads a file that the other rewrites under ``make -j`` (run record Power of the shift mode and
       of the block held in reset, section The empty shift report of run p22).
   * - floorplan check
     - each layout is held to the floorplan of its own slot and row arrangement, with every macro upright. Two new
       bad inputs fail as they must: release 1.1's placement with the tag macro turned R90, and a tall placement
       with a way mirrored, a lane removed, the tag and a register file moved and the bus port's clock under a macro.
   * - sign-off and hand-off
     - ``make signoff`` also signs off the derivative, proves its routed netlist against release 1.2's RTL and runs
       the own checks on its layout. ``make handoff`` also writes and checks the derivative's views, its abstract on
       its own, its clock insertion delay beside release 1.1's and its IR maps over its own bump plan. The grade's
       hand-off rules became one template for any derivative, the routing trial of the abstract follows the
       abstract's width, and the hand-off bad inputs of the abstract fit an abstract of any width. Commit 7490417,
       after the release commit, gives each call of a derivative's hand-off its own name for the layout's new stamp,
       so that two calls side by side cannot empty each other's folder.

Sign-off
--------

Release 1.4 is commit 9606c49. Run r25, one ``make signoff`` from a clean clone of that commit with an empty build
folder, printed SIGNOFF PASS for release 1.1's layout (28 checks), the ECO of release 1.2 (29), the grade (29) and the
derivative (28), ran every own check on all four layouts and proved the routed netlists of the ECO, the grade and the
derivative against their RTL. It rebuilt the 1.0 GHz netlist and both of its final DEFs and the grade's netlist and
DEF equal byte for byte to those of run r22, and the derivative's netlist and DEF equal to those of run d1, the
derivative's first sign-off (``make signoff-tall`` at commit ec5088f in the working checkout). In the same clone
every own bad input failed as it must, one ``make handoff`` made and checked the views of all four levels, and the
hand-off bad inputs of each level failed as they must (release 1.4 run record).

On the derivative's layout the four-state reset check passed on the RTL and on the routed netlist, the scan shift
passed through all nine chains at 1000 ps, and the floorplan check passed 8,264 checks of the tall slot's split rows
with the 784 spare cells in their 28 clusters. The worst setup path at SS is an L2 input on the east edge, and the
worst node of VSS is a macro clock buffer in the band. Run h2 made and checked the derivative's hand-off on the same
layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Tall slot (d1, equal in r25)
   * - setup at SS, functional mode
     - 0
     - +99.7 ps
   * - setup at SS, shift mode
     - 0
     - +571.7 ps
   * - hold at SS and FF, both modes
     - 0
     - +39.7 and +16.4 ps
   * - static drop at workload power (sign-off)
     - 2.4%
     - VDD 1.44%, VSS 1.91% at 78.4 mW
   * - static drop at 1.25 times workload power (IR map)
     - 3%
     - VDD 1.80%, VSS 2.38% (map of h2)
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 40.6 and 341.3 ps
   * - clock slew at registers, TT
     - 60 ps
     - 38.5 ps
   * - SLVT share
     - 32%
     - 6.9%
   * - hit latency, lost cycles
     - 5, 0
     - 4, 0
   * - placed cells
     - 96,000
     - 56,984, of which 2,067 hold cells (2,066 RVT)
   * - die area
     - 40,300 to 40,402 um2
     - 40,351.6 um2

The flow's figures of run f3, on the same floorplan at the same commit, were +91.2 ps of routed setup at SS and the
same skew and insertion delay.

Limitations
-----------

* The insertion delay at SS is 341.3 ps, 8.7 ps under the limit of 350 ps (run f3, and the own script on run d1's
  layout). The trunk from the south-west clock pin to the band's centre costs 17.6 ps more than release 1.1's.
* Standing the metadata macros under the M8 straps cut the band's drop from 2.05% and 2.30% to 1.44% and 1.91%, and
  cost 8 ps of routed setup and 4.7 ps of insertion delay (runs f1 and f3). No third arrangement was tried.
* A non-default rule of double width on the trunk had no effect, because the router tapered every segment of it to
  the default width (run f1), and it was dropped. The trunk keeps only the M6 to M7 range.
* A full ``make signoff`` took 1 h 58 min at ``THREADS=10``, a build folder of 17.7 GB and about 21 GB of memory
  at the sampled peak; the memory of the base's and the ECO's part was not measured.
* The derivative's layout comes from one draw of the flow, and its figures rest on the kit's typical-only macro
  views.
* The limitations of release 1.3 below remain for the three other levels. Those of release 1.2's function and bench
  (the sweeper's extra pass, the ``CONFIG`` write seen at one edge only, and mutant 98) hold for the derivative too,
  as do the limitations of the views and models of release 1.0.

Release 1.3
===========

Release 1.3 adds a faster grade of the block, ``maluku_l1d_1100``, with ``core_clk`` at 909 ps (1.1 GHz) in the
functional mode. Its function is release 1.2's, and it is laid out anew with its own masks for the slot of release
1.1 on the chip, with release 1.1's outline, pins and pin order. Its testbench is release 1.2's, made to run at any
core clock period before the grade's work and then frozen. The 1.0 GHz block of release 1.2 is built and signed off
beside it, unchanged. No target was relaxed.

Changes from 1.2
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - configuration
     - the grade has a sign-off configuration of its own, with the locked limits of the grade (``core_clk`` at
       909 ps, the crossings bounded by 909 ps, the macro powers of the drop scaled by 1.0 / 0.909), a design
       description made from release 1.2's patched copy with the grade's period, and a ``[frozen]`` table that keeps
       release 1.1's pins, pin order and outline. The grade is built in a folder of its own.
   * - layout
     - release 1.1's floorplan, power grid, bump feed, spare reserve, scan chains and clock tree. The placed repair
       of the grade is free to rebuild cones of logic and prices speed higher than the base's, and every repair of
       the grade reads that price. It closes the miss's replay check of a commit presented on the port, which
       sizing alone left 55 ps short (record of the grade's closure).
   * - RTL
     - none. The grade's routed netlist is proved equal to release 1.2's RTL.
   * - bench
     - before the grade's work, the random runs read the violation log back and pair each entry with the event that
       pushed it, and the aimed random runs add a phase for kind 2 and one for kind 3 reports, so that every run
       reaches 40 to 54 reports of kind 1, 17 to 19 of kind 2 and 29 to 31 of kind 3, and fails when it reaches no
       report of one kind (run record Violation report kinds in the random runs). The bench then runs at any core
       clock period: the fabric clock keeps its own 2.5 ns, resets last the specification's minimum of both periods,
       cycle numbers are counted on clock edges, and a ``CONFIG`` write on a coinciding edge and a fabric reset while
       ``SWEEP_EN`` holds swept IDs are tried. Every run passes at 0.8, 0.909, 1.0 and 1.25 ns on the RTL and on the
       ECO's copy at four, six and eight line buffers, and at 1.0 ns the RTL's runs are as before (run b19, run
       record Testbench at any core clock period). The bench was frozen for the grade's work, and it passes on the
       grade's RTL at 0.909 ns in every landing's checks.
   * - core clock period
     - the functional period is one setting of each sign-off configuration, which every step reads and the hand-off
       SDC check compares with the configuration and its limits. Rebuilt from an empty build folder, the 1.0 GHz
       netlist and both DEFs equal those of run s16, and a placement at 0.909 ns carries that period through
       synthesis and every stage (run t19, run record Core clock period per configuration, and a placement at
       0.909 ns).
   * - sign-off and hand-off
     - ``make signoff`` signs off the 1.0 GHz base, its ECO and the grade. ``make handoff`` also writes and checks
       the grade's views, its abstract against release 1.1's, its clock insertion delay beside release 1.1's, its
       IR maps, and the power of its test and reset modes.

Before the grade, run s19 from a clean checkout of commit 766937e (the bench at any period) printed SIGNOFF PASS for
release 1.1's layout and the ECO, with the netlist and both final DEFs equal to run s16's. ``make handoff`` passed
every check on both layouts with the clocks of each hand-off SDC checked against the configuration, and every
hand-off and own bad input failed as it must, the hand-off SDC with the other grade's clock among them. The own bad
input of the power analysis did so once commit 9080579 made it build its inputs first.

Run g1, ``make signoff-grade`` at commit 6749995, printed SIGNOFF PASS for the grade's first layout, with every own
check passing and its routed netlist proved equal to release 1.2's RTL. The grade keeps release 1.1's floorplan, and
a placed repair free to rebuild cones of logic meets 909 ps (run record Closure of the 1.1 GHz grade). The east-edge
input paths (Maluku-L1D Design Review, point G5) take one hold cell on each data input, and the worst of them has
27.2 ps of setup at SS and 23.3 ps of hold at FF. The grade's hand-off (run h1 on g1's layout) passed every check
with its SDC checked against 909 ps and its abstract equal to release 1.1's. Its mean ``core_clk`` insertion delay is
14.2, 9.3 and 6.5 ps longer than release 1.1's at SS, TT and FF, by which the chip shortens the slot's branch. At TT
it draws 8.81 mW in shift, 2.96 mW in a capture cycle and 8.52 mW in reset (run p22). A picture of the grade's routed
layout is kept with the run records.

Sign-off
--------

Release 1.3 is commit 6b946eb. Run r22, ``make signoff`` from a clean checkout of that commit with an empty build
folder, printed SIGNOFF PASS for release 1.1's layout, for the ECO of release 1.2 and for the grade, with every own
check passing on all three layouts. The run stopped once in the ECO's sign-off when the machine's disk filled, and
``make signoff-eco1 signoff-grade`` finished it in the same clone. The 1.0 GHz netlist and both of its final DEFs
are equal byte for byte to those of run s16, and the grade's netlist and DEF to those of run g1, the grade's first
sign-off, so every figure below is that of both runs. In the same clone the hand-off of all three layouts passed
every check, every hand-off bad input and every own bad input failed as it must, and the grade's power by mode was
measured (release 1.3 run record).

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Target
     - Limit
     - 1.0 GHz, release 1.2 (s16)
     - 1.1 GHz grade (g1)
   * - setup at SS, functional mode
     - 0
     - +82.2 ps
     - +8.6 ps
   * - setup at SS, shift mode
     - 0
     - +583.0 ps
     - +488.1 ps
   * - hold at SS and FF, both modes
     - 0
     - +37.8 and +16.5 ps
     - +31.8 and +16.1 ps
   * - static drop at workload power (sign-off)
     - 2.4%
     - VDD 1.82%, VSS 1.75% at 77.8 mW
     - VDD 2.00%, VSS 1.94% at 85.9 mW
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 46.6 and 316.7 ps
     - 52.0 and 335.2 ps
   * - SLVT share
     - 32%
     - 5.7%
     - 20.5%
   * - hit latency, lost cycles
     - 5, 0
     - 4, 0
     - 4, 0
   * - placed cells
     - 96,000
     - 55,522
     - 55,111

Limitations
-----------

* The grade's setup margin at SS is 8.6 ps, on the enable of the write-back beat's clock gate, which the tree
  clocks 184 ps before the registers' mean arrival (Maluku-L1D Design Review, point G6).
* The grade's layout was built from one draw of the flow. Its figures rest, as the 1.0 GHz block's do, on the
  kit's typical-only macro views.
* A reset meeting a ``core_clk`` edge was not reproduced on release 1.2's bench at 0.909 ns (the closest came 11 ps
  after an edge). The bench moves any reset edge within 10 ps of a clock edge.
* The ECO's bench reaches its sweep hold trials at 1.25 ns only by running the fabric clock at 2.501 ns for 625
  periods, half a core period of phase, and its aimed trials rely on the sweeper waiting one cycle for each request
  on the port, which the bench assumes and does not check. The bench serves fabric periods of 1.5 to 10 core periods
  (1.5 to 5 on the ECO's copy), and the upper bounds are the largest ratios run, not derived.
* Kind 3 reports of squashed versions come up in the random runs only now and then (0 or 1 a run), and a kind 2
  report of the copy engine is checked for its version only.
* The limitations of release 1.2 below remain for both grades.

Release 1.2
===========

Release 1.2 is release 1.1 with one fix made in the metal layers alone. The base layers of release 1.1 (every cell,
filler and tap in its place, and M1's mask), its pins, outline and upper supply layers are kept, and no target was
relaxed.

Changes from 1.1
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - function
     - no ID is released while ``SWEEP_EN`` is 0, as the interface and the specification say (Maluku-L1D Design
       Review, point P3). Release 1.1 went on releasing IDs that a finished sweeper pass had swept. A reading of the
       RTL against the interface found the fault, and the bench case ``sweep_hold_release`` showed it failing on
       release 1.1. An ID can still
       be released at the ``core_clk`` edge at which the core takes the write that clears ``SWEEP_EN``, and at no
       edge after it.
   * - documents
     - the interface gives the exact edge at which a ``CONFIG`` write reaches the core (the third ``core_clk`` edge
       after the ``fabric_clk`` edge that ends its data phase), in place of a bound of five cycles. The
       specification and the integration notes describe the ECO, its spares, the reserve left and the masks that
       change.
   * - RTL and bench
     - the RTL and bench changes are patches in ``eco/`` that ``make`` applies to a copy. The release condition of
       the tail ID takes ``SWEEP_EN`` as one more term. The reference model follows ``SWEEP_EN`` at the core from
       each ``CONFIG`` write, the case ``sweep_hold_release`` clears it before, at and inside a run of releases, and
       the case ``overflow_report_youngest`` checks a kind 3 report across the wrap of the ID ring. The bench runs on
       the patched copy in ``make ci``.
   * - layout
     - ``make eco1`` rewires two spare cells of release 1.1's routed database: ``spare_version_ao222_1`` as an OR of
       the inverted release and the inverted ``SWEEP_EN``, and ``spare_fabric_buf4_1`` as repeater of the ``SWEEP_EN``
       register. No cell is added, removed, moved or resized, 10 nets are rerouted, and the masks V1 to V6 and M2 to
       M7 change. The script finds the ECO's nets by query in the routed database, and the region that it changed is
       drawn with the two spares in use and the new wires in the release 1.2 run record.
   * - sign-off and hand-off
     - ``make signoff`` signs off release 1.1's layout and then the ECO, with its own configuration, a ``[frozen]``
       table and its own goals, a proof of the ECO's netlist against the patched RTL, and every own check on the
       ECO's layout. ``make handoff`` also writes the ECO's views, the spare list with the spares in use, the list of
       changed masks and the differences of the abstract.

Sign-off
--------

Release 1.2 is commit 2bd580a. Run s16, ``make signoff`` from a clean checkout of that commit with an empty build
folder, rebuilt every stage of release 1.1 from synthesis to GDS and the ECO on it, and printed SIGNOFF PASS for
both configurations, with every own check of the project passing on both layouts. ``make handoff`` then built the
views of both, and every check of the views passed. The 18 hand-off bad inputs and the 13 own bad inputs of the
project failed as they must. Release 1.1 stays buildable from its commit, 9721bfb.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Target
     - Limit
     - Release 1.1 (s14)
     - Release 1.2 (s16)
   * - setup at SS, functional mode
     - 0
     - +82.2 ps
     - +82.2 ps
   * - hold at SS and FF, both modes
     - 0
     - +37.8 and +16.5 ps
     - +37.8 and +16.5 ps
   * - static drop at 1.25 times workload power
     - 3%
     - VDD 2.27%, VSS 2.19%
     - VDD 2.27%, VSS 2.19%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 46.6 and 316.7 ps
     - 46.6 and 316.7 ps
   * - SLVT share
     - 32%
     - 5.7%
     - 5.7%
   * - cells added, removed, moved or resized
     - 0 (the ECO's goal)
     -
     - 0
   * - nets rerouted
     - 12 (the ECO's goal)
     -
     - 10
   * - spare cells in use
     -
     - 0 of 784
     - 2 of 784

The base's run in s16 gave release 1.1's figures exactly. On the ECO's layout every timing, power and drop figure
of sign-off is within 0.2 ps, 0.01 mW or 0.01% of release 1.1's, and the wire length grew by 153 um. The one path that
moved is the release of the tail ID, whose setup slack at SS fell from 178.8 to 103.9 ps because the spare AO222x2
now drives its six loads. The masks that change are V1 to V6 and M2 to M7, and the abstract is that of release 1.1.

Limitations
-----------

* Sign-off counts the new V1 vias onto the spares' pins as changes of M1, so M1 is not among the ECO's kept layers,
  although the XOR of the two GDS files finds its mask unchanged.
* After a sweeper pass that frees IDs, the sweeper starts one more full pass, because its pass-done flag is
  registered. No rule is broken, but the pass costs port slots and power. It was found while the new case was
  written and is not changed.
* The bench shows a ``CONFIG`` write taking effect at the third ``core_clk`` edge only. Its clocks never coincide,
  and simulation has no metastability. A fabric reset while ``SWEEP_EN`` holds swept IDs is modelled and not tested,
  and the patched copy was not run at six or eight line buffers.
* ``make power-modes`` was not run again for release 1.2, whose change draws no power in those modes beyond two
  gates.
* The limitations of release 1.1 below remain, but for the metal-only ECO, which this release makes.

Release 1.1
===========

Release 1.1 is ``maluku_l1d`` of release 1.0 with a reserve of spare cells in the base layers, for fixes made in the
metal layers alone, one fix to the RTL, and the verification points that release 1.0 left open. ``LINE_BUFFERS`` is
4, the outline, pins, bumps and limits are those of release 1.0, and no target was relaxed.

Changes from 1.0
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Change
   * - RTL
     - ``l2_probe_ready`` is registered from the copy engine's active flag, like ``lsu_req_ready`` and
       ``l2_fill_ready``, so all three rise together 66 cycles after ``core_rst_n`` rises, as the interface says
       (Maluku-L1D Design Review, point P1). The bench's new check of the readies after every core reset found it,
       and the fix is commit 0ebdd5f. No other RTL changed.
   * - documents
     - the specification and the interface say when the violation log takes entries after a fabric reset
       (point P2), and that the rule on late accesses covers a version taken by the squash of an older one. The
       specification sizes the spare-cell reserve, and the integration notes give the metal-only ECO procedure.
   * - layout
     - 784 spare cells in 28 clusters (21 gates, two scan flip-flops and five tie cells each), inserted after the
       global placement, with inputs and clocks tied low and outputs open, and counted by the floorplan check. The
       repair after the clock tree aims at 60 ps of setup slack instead of 10.
   * - verification
     - the bench checks the edge at which each ready rises after every core reset, places violation events at
       each edge around the release of a fabric reset, and aims probes and squashes at reported versions in the
       random runs, so that the check of squashed versions is reached by 88 to 102 reports in each aimed random
       run (run record Report check and the registered squash). Mutant 97 is proven equivalent by a sequential
       equivalence run in ``make ci``, which was seen to fail on a bad input (record Surviving mutants of the changed
       RTL).
   * - hand-off
     - ``make handoff`` also writes the list of spare cells.

Sign-off
--------

Release 1.1 is commit 9721bfb. Run s14, ``make signoff`` from a clean checkout of that commit with an empty
build folder, rebuilt every stage from synthesis to GDS and printed SIGNOFF PASS with 28 checks passed, and every
own check of the project passed in the same run. ``make handoff`` then built every view, and every check of the
views passed.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Target
     - Limit
     - Release 1.0 (s12)
     - Release 1.1 (s14)
   * - setup at SS, functional mode
     - 0
     - +54.5 ps
     - +82.2 ps
   * - hold at SS and FF, both modes
     - 0
     - +38.9 and +16.2 ps
     - +37.8 and +16.5 ps
   * - static drop at 1.25 times workload power
     - 3%
     - VDD 2.27%, VSS 2.20%
     - VDD 2.27%, VSS 2.19%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 38.1 and 318.5 ps
     - 46.6 and 316.7 ps
   * - SLVT share
     - 32%
     - 8.5%
     - 5.7%
   * - placed standard cells
     - about 48,000 (estimate)
     - 53,931
     - 55,522, 784 of them spares

``make power-modes`` on the same layout (run p14) gives 8.6 mW in shift, 3.9 mW in the capture cycle and 7.5 mW held
in reset at TT, with the macros estimated from their enables.

The skew lost more than a tenth of its margin. The tree builder spends skew on data paths up to its bound of 50 ps,
and with the new netlist it spread the registers' arrivals over 50 ps instead of 40 (record in Release 1.1 runs).
Every other figure kept its margin of release 1.0 to within a tenth, or gained. Release 1.0 stays buildable from its
commit, a0dfd52.

Known limitations
-----------------

The limitations of release 1.0 below still hold, but for the two surviving mutants: mutant 97 is now proven
equivalent, and mutant 98 stays open, argued invisible at the ports, with a proof on the block that ended undecided
after an hour (record Surviving mutants of the changed RTL). The spare reserve carries a change of about 140 gates
and a few registers within reach of the lookup pipeline and the copy engine; a change of the size of the first fix
of point O2 needs new base layers. No metal-only ECO has been made with the spares.

Release 1.0
===========

Release 1.0 is the first hand-off of ``maluku_l1d``, the 32 KiB eight-way versioned data cache of the
speculative-thread core, as one flat hard block in ASAP7 at 1.0 GHz with ``LINE_BUFFERS`` = 4.

The RTL was frozen at commit c09fff6, and the outline was then set from the frozen RTL: core 217.728 x 181.44 um,
die 219.888 x 183.6 um (40,371 um2), as the specification derives, and it stands in the locked limits. The points
that the RTL's writing found (O1 to O4) and those of the plan's and the second review's cases each have a bench
case (Maluku-L1D Design Review). The message model is also checked in the RTL's miss-request order, in which each
review fix fails when it is removed. Hold cells were cut from 5,735 to 2,389, and hold at FF raised from 2.0 to
13.5 ps, on the frozen RTL (run record Hold cells, hold margin and insertion delay).

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Contents
   * - design
     - the RTL, one module per file, with wrappers for the macros, clock gates and synchronizers
   * - verification
     - the self-checking testbench with its reference model (eight runs), the four-state reset check, the scan
       shift of every chain, and the protocol models
   * - implementation
     - constraints for the functional and shift modes, synthesis, scan, floorplan, power grid, placement, clock
       tree, routing and the ECO stage, all rebuilt by ``make``
   * - sign-off
     - the sign-off configuration with the locked limits, and the project's own checks
   * - hand-off views
     - built by ``make handoff`` from the final layout: GDS, abstract LEF, Liberty models at SS, TT and FF for both
       modes, netlists with and without the physical cells, SPEF, stand-alone SDC and the IR maps; the Maluku-L1D
       Integration Notes describe them
   * - documents
     - the Maluku-L1D Specification, Interface, Design Review and Integration Notes, and the run records

Sign-off
--------

Release 1.0 is commit a0dfd52. Run s12, ``make signoff`` from a clean checkout of that commit with an empty
build folder, rebuilt every stage from synthesis to GDS and printed SIGNOFF PASS with 28 checks passed. The
project's own checks passed in the same run: the four-state reset check on the RTL and on the routed netlist, the
scan shift through all nine chains, the SLVT share (8.5%), the floorplan and settings check, and the skew
(38.1 ps) and insertion delay (318.5 ps) of the clock tree. ``make handoff`` then built every view from that layout,
and every check of the views passed. The GDS of the views equals the flow's outside the macro cells, and the six
timing models come within a few tenths of a picosecond to about 1 ps of flat timing on every port (run record Timing
models against the flat block). Every own check and every check of the views was seen to fail on a bad input (run
record Own checks on bad inputs, and the release run record).

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Target
     - Limit
     - Release run s12
   * - setup at SS, functional mode
     - 0
     - +54.5 ps
   * - hold at SS and FF, both modes
     - 0
     - +38.9 ps and +16.2 ps
   * - static drop at 1.25 times workload power
     - 3%
     - VDD 2.27%, VSS 2.20%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 38.1 and 318.5 ps
   * - SLVT share
     - 32%
     - 8.5%
   * - hit latency
     - 5 cycles
     - 4 cycles
   * - placed standard cells
     - about 48,000 (estimate)
     - 53,931

Three candidates came before it. Commit 18f2c3b (run s8) printed SIGNOFF PASS, but its timing models failed their
comparison with flat timing. The bench cases added after it found that the report check of a miss did not see a
registered squash, and the RTL was changed once after the freeze, at commit 0ffe1cc, to fix it (Maluku-L1D Design
Review, point O2).
Commit b39bdfe (run s10) built the same layout as the release and printed SIGNOFF PASS, but the shift model at SS
missed its comparison with flat timing on one port, because the timer took the transition of an input that the
mode holds constant. The model check now times both sides without those arcs. Commit 1ab66bc (run s11) built the
same layout again and passed every check, but its abstract declared both mirror symmetries, of which the block's
height allows only the one about the vertical axis, and no router had read it. The release adds the routing trial of
the abstract to the hand-off checks and declares only that symmetry.

The Maluku-L1D Specification, section Cell count, gives the split of the cell count.

Known limitations
-----------------

* The kit's memory views are typical only, so every timing, power and drop figure that touches a macro is an
  estimate. The macros have no layout: the GDS holds their boundaries, and the chip's GDS must take in the memory
  layouts.
* The drop analysis uses the specification's estimated macro powers and a bump model of 16 um pads tiled by feed
  points. The power of the shift mode and of the block held in reset was analysed on the layout of the release
  (8.2 and 7.5 mW at TT, with the macros estimated from their enables), and that of a scan test's capture cycles
  was not. A change after the release adds one capture cycle to ``make power-modes`` (6.1 mW at TT on the same
  layout, run p13).
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and no device was
  extracted.
* The timing models are written with each gate input timed alone, as sign-off's timer times the block, and were
  compared with flat timing at ideal transitions at the ports only, both sides without the arcs from inputs that the
  mode holds constant. Sign-off's timer takes the transition of such arcs into a gate's output, so a top timed with
  the models in it can read a few picoseconds more slack than flat timing of the block (5.9 ps on one port).
* Two mutants of the control draw survive the bench of the release (18 of 20 caught, against a bar of 14). Both are
  argued invisible at the ports, by reading the RTL only.
* The models' delay arcs carry no on-chip variation, so the chip applies the block's derates of 0.95 and 1.05 to
  them.
* The abstract LEF was checked against the final DEF and routed in a trial of two blocks, one of them mirrored
  about the vertical axis (placed R0 or MY only), with no fault. The trial did not cover the core's 32 instances,
  abutment, or a router that treats the obstructions differently.
* Only ``LINE_BUFFERS`` = 4 is built and signed off. The testbench also passes at six and eight buffers.
* Capture runs at the shift frequency only, and there is no at-speed test. The memory macros are not covered by
  scan.

Rebuilding
----------

The release rebuilds from its checkout with the installed tools that the README lists. ``make signoff`` runs every
stage to GDS, the whole sign-off run and the project's own checks, and ``make handoff`` then writes the views into
``build/handoff/`` and checks them. ``make ci`` runs the landing checks.
