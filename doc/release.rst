=============================
Maluku-L1D Release 1.0 Notes
=============================

Release 1.0 is the first hand-off of ``maluku_l1d``, the 32 KiB eight-way versioned data cache of the
speculative-thread core, as one flat hard block in ASAP7 at 1.0 GHz with ``LINE_BUFFERS`` = 4.

Contents
========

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
========

Release 1.0 is commit b39bdfe. Run s10, ``make signoff`` from a clean checkout of that commit with an empty
build folder, rebuilt every stage from synthesis to GDS and printed SIGNOFF PASS with 28 checks passed. The
project's own checks passed in the same run: the four-state reset check on the RTL and on the routed netlist, the
scan shift through all nine chains, the SLVT share (8.5%), the floorplan and settings check, and the skew
(38.1 ps) and insertion delay (318.5 ps) of the clock tree. ``make handoff`` then built every view from that layout,
and every check of the views passed but one, listed below.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Target
     - Limit
     - Release run s10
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

A first candidate, commit 18f2c3b (run s8), also printed SIGNOFF PASS, but its timing models failed their comparison
with flat timing. The bench cases added after it found that the report check of a miss did not see a registered
squash, and the RTL was changed once after the freeze to fix it (Maluku-L1D Design Review, point O2).

The Maluku-L1D Specification, section Cell count, gives the split of the cell count.

Known limitations
=================

* The kit's memory views are typical only, so every timing, power and drop figure that touches a macro is an
  estimate. The macros have no layout: the GDS holds their boundaries, and the chip's GDS must take in the memory
  layouts.
* The drop analysis uses the specification's estimated macro powers and a bump model of 16 um pads tiled by feed
  points. Power was analysed in the functional mode only.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and no device was
  extracted.
* The timing models are written with each gate input timed alone, as sign-off's timer times the block, and were
  compared with flat timing at ideal transitions at the ports only. The shift model at SS gives the setup of
  ``l2_probe_valid`` 5.94 ps more slack than flat timing, over the check's tolerance of 5 ps, on a path with 9 ns
  of slack. The item stands in the pending list.
* Three mutants of the control draw survived the bench of the release (17 of 20 caught, against a bar of 14). A
  later bench case catches one of them, and the other two are argued invisible at the ports, by reading the RTL
  only.
* The models' delay arcs carry no on-chip variation, so the chip applies the block's derates of 0.95 and 1.05 to
  them.
* The abstract LEF was checked against the final DEF, but not tried in a chip-level router.
* Only ``LINE_BUFFERS`` = 4 is built and signed off. The testbench also passes at six and eight buffers.
* Capture runs at the shift frequency only, and there is no at-speed test. The memory macros are not covered by
  scan.

Rebuilding
==========

The release rebuilds from its checkout with the installed tools that the README lists. ``make signoff`` runs every
stage to GDS, the whole sign-off run and the project's own checks, and ``make handoff`` then writes the views into
``build/handoff/`` and checks them. ``make ci`` runs the landing checks.
