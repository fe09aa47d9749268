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

RELEASE_RUN

Known limitations
=================

* The kit's memory views are typical only, so every timing, power and drop figure that touches a macro is an
  estimate. The macros have no layout: the GDS holds their boundaries, and the chip's GDS must take in the memory
  layouts.
* The drop analysis uses the specification's estimated macro powers and a bump model of 16 um pads tiled by feed
  points. Power was analysed in the functional mode only.
* LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and no device was
  extracted.
* OPEN_ITEMS

Rebuilding
==========

The release rebuilds from its checkout with the installed tools that the README lists. ``make signoff`` runs every
stage to GDS, the whole sign-off run and the project's own checks, and ``make handoff`` then writes the views into
``build/handoff/`` and checks them. ``make ci`` runs the landing checks.
