==========================
Maluku-L1D Release Notes
==========================

Release 1.3
===========

Release 1.3 adds a faster grade of the block, ``maluku_l1d_1100``, with ``core_clk`` at 909 ps (1.1 GHz) in the
functional mode. Its function is release 1.2's, its testbench is release 1.2's and was not changed, and it is laid
out anew with its own masks for the slot of release 1.1 on the chip, with release 1.1's outline, pins and pin
order. The 1.0 GHz block of release 1.2 is built and signed off beside it, unchanged. No target was relaxed.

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
   * - RTL and bench
     - none. The grade's routed netlist is proved equal to release 1.2's RTL, and the bench, frozen for the grade's
       work, passes on the grade's RTL at 0.909 ns in every landing's checks.
   * - sign-off and hand-off
     - ``make signoff`` signs off the 1.0 GHz base, its ECO and the grade. ``make handoff`` also writes and checks
       the grade's views, its abstract against release 1.1's, its clock insertion delay beside release 1.1's, its
       IR maps, and the power of its test and reset modes.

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
       Review, point P3). Release 1.1 went on releasing IDs that a finished sweeper pass had swept. An ID can still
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
       M7 change.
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
views of both, and every check of the views passed.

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
       (Maluku-L1D Design Review, point P1). No other RTL changed.
   * - documents
     - the specification and the interface say when the violation log takes entries after a fabric reset
       (point P2), and that the rule on late accesses covers a version taken by the squash of an older one. The
       specification sizes the spare-cell reserve, and the integration notes give the metal-only ECO procedure.
   * - layout
     - 784 spare cells in 28 clusters (21 gates, two scan flip-flops and five tie cells each), inserted after the
       global placement, with inputs and clocks tied low and outputs open. The repair after the clock tree aims at
       60 ps of setup slack instead of 10.
   * - verification
     - the bench checks the edge at which each ready rises after every core reset, places violation events at
       each edge around the release of a fabric reset, and aims probes and squashes at reported versions in the
       random runs, so that the check of squashed versions is reached often. Mutant 97 is proven equivalent by a
       sequential equivalence run in ``make ci``.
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
and every check of the views passed.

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
registered squash, and the RTL was changed once after the freeze to fix it (Maluku-L1D Design Review, point O2).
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
