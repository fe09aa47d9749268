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

Release 1.0 is commit 18f2c3b. Run s8, ``make signoff`` from a clean checkout of that commit with an empty build
folder, rebuilt every stage from synthesis to GDS and printed SIGNOFF PASS with 28 checks passed. The project's own
checks passed in the same run: the four-state reset check on the RTL and on the routed netlist, the scan shift
through all nine chains, the SLVT share (2.8%), the floorplan and settings check, and the skew (31.9 ps) and
insertion delay (309.8 ps) of the clock tree. ``make handoff`` then built every view from that layout.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Target
     - Limit
     - Release run s8
   * - setup at SS, functional mode
     - 0
     - +41.3 ps
   * - hold at SS and FF, both modes
     - 0
     - +42.5 ps and +13.5 ps
   * - static drop at 1.25 times workload power
     - 3%
     - VDD 2.27%, VSS 2.19%
   * - core clock skew and insertion delay at SS
     - 80 and 350 ps
     - 31.9 and 309.8 ps
   * - SLVT share
     - 32%
     - 2.8%
   * - hit latency
     - 5 cycles
     - 4 cycles
   * - placed standard cells
     - about 48,000 (estimate)
     - 54,348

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
* The timing models miss their own comparison with flat timing, whose tolerance is 5 ps: on some inputs they are
  up to 23.4 ps pessimistic on hold and 14.5 ps on setup at SS, since the router's timer gives a few complex cells
  shorter arcs than OpenSTA. No error is optimistic by more than 4.8 ps. The item stands in the pending list.
* The models' delay arcs carry no on-chip variation, so the chip applies the block's derates of 0.95 and 1.05 to
  them.
* Only ``LINE_BUFFERS`` = 4 is built and signed off. The testbench also passes at six and eight buffers.
* Point O1 of the Maluku-L1D Design Review rests on reasoning, and the replay of a miss whose report check fails
  has no bench case.
* Capture runs at the shift frequency only, and there is no at-speed test. The memory macros are not covered by
  scan.

Rebuilding
==========

The release rebuilds from its checkout with the installed tools that the README lists. ``make signoff`` runs every
stage to GDS, the whole sign-off run and the project's own checks, and ``make handoff`` then writes the views into
``build/handoff/`` and checks them. ``make ci`` runs the landing checks.
