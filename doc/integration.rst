===============================
Maluku-L1D Integration Notes
===============================

Maluku-L1D is delivered as one hard block, ``maluku_l1d``, for each of the 32 cores. It abuts the load-store unit on
its west edge, faces L2 on its east edge and the fabric on its south edge. The ports and registers are specified in
the Maluku-L1D Interface document, and the behaviour, floorplan and power grid in the Maluku-L1D Specification. These
notes give what the core integrator must drive, the budgets and pin places at the boundary, the supply, the views and
the known limits.

The figures name the run that produced them. Run r32 is the release run of version 1.6, ``make signoff`` and
``make handoff`` from a clean clone of commit 2a601b7, which laid out the 1.0 GHz block, the grade and the derivative
anew from the mended RTL. Figures of release 1.1's layout below stand for the slot as first balanced on the chip,
and the sections on clock balancing give release 1.6's layouts beside them. Run s16 is the release run of version 1.2, ``make signoff`` and
``make handoff`` from a clean checkout of commit 2bd580a, which passed for release 1.1's layout and for the ECO of
release 1.2 on it. It rebuilt release 1.1's layout exactly, and its sign-off figures of the ECO's layout equal those
of release 1.1 to within 0.2 ps, 0.01 mW and 0.01% (section ECO 1 of release 1.2). Run s14 is the release run of version 1.1, at commit 9721bfb, and
it rebuilt the layout of run s13. Figures marked "s13 layout" were measured on that layout outside the sign-off
command, and run p14 is ``make power-modes`` on the layout of run s14, which was not run again for release 1.2. Run
s12 is the release run of version 1.0, at commit a0dfd52.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - Port
     - Drive
     - Pin
     - Notes
   * - ``core_clk``
     - 1.0 GHz, 100 MHz in shift
     - west edge, southern end
     - from the core's spine. The block's tree starts at the pin, and its insertion is part of the Liberty model.
   * - ``fabric_clk``
     - 400 MHz, 100 MHz in shift
     - middle of the south edge
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low, asserted asynchronously
     - west edge, southern end
     - must be asserted together with the reset of the L2 side, since a core reset alone loses outstanding misses
   * - ``fabric_rst_n``
     - active low, asserted asynchronously
     - middle of the south edge
     - the fabric must not address the block while it is in reset, nor after its release before the edge given
       below
   * - ``scan_en``, ``scan_mode``
     - 0 in the functional mode, 1 in shift
     - south edge, western end
     - static in each mode

Clock entry and insertion delay
-------------------------------

``core_clk`` enters at (0, 3.084) um on M4, at the south-west corner of the die, and a trunk of two LVT buffers
carries it to the centre of the south band before the tree fans out. The chip's clock tree balances the block at
this pin with the insertion delays below. ``fabric_clk`` enters at (109.74, 0) um on M5 and drives only the 73
registers of the fabric domain.

The insertion delay is the arrival of the rising edge at every clock pin of a register or macro, counted from the
block's clock port. It was measured by ``make clock-insertion`` on the layout of release 1.1 (s13 layout) with its
extracted parasitics and the kit's libraries of each corner, with the port driven by ``BUFx2_ASAP7_75t_R`` as at
sign-off. The main figures are without on-chip variation, and the figures in parentheses apply the sign-off's derates
(0.95 early and 1.05 late on cells and wires, 0.90 and 1.10 on the macros).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Corner
     - ``core_clk`` minimum (ps)
     - ``core_clk`` mean (ps)
     - ``core_clk`` maximum (ps)
     - ``fabric_clk`` minimum, mean and maximum (ps)
   * - SS
     - 238.3 (226.4)
     - 274.8 (288.5)
     - 301.6 (316.7)
     - 64.2, 70.9 and 71.3 (61.0, 74.5 and 74.8)
   * - TT
     - 178.2 (169.3)
     - 205.9 (216.2)
     - 227.7 (239.1)
     - 46.6, 51.0 and 51.3 (44.3, 53.5 and 53.8)
   * - FF
     - 144.2 (137.0)
     - 167.4 (175.8)
     - 186.8 (196.2)
     - 36.7, 40.0 and 40.4 (34.9, 42.0 and 42.4)

The minimum is the earliest arrival at any sink, and the mean and the maximum are taken over the latest arrivals.
Even without derates the early arrival at a sink lies on average 3 ps (``fabric_clk`` at FF) to 20 ps (``core_clk``
at SS) before its late arrival, because the early analysis takes the low end of the pin capacitance ranges that the
kit's libraries give.

The ``core_clk`` figures cover 8,863 sinks: the clock pins of 8,846 registers and the 17 clock pins of the 13
macros. The spare flip-flops have their clocks tied and are not among them. The earliest sink at every corner is the
register ``u_lookup.s3_capture[422]``, and the latest is the write clock of the metadata macro ``g_meta[3]``. The
derated maximum at SS is the 316.7 ps that the project's clock tree check reports against the specification's limit
of 350 ps, with a skew of 46.6 ps against 80 ps (s13 layout, and run s14). The macros' own clock-to-output delays
are not part of these figures and come from their typical-only views.

Reset sequence
--------------

Each domain's raw reset is asserted asynchronously into the block's own two-flop reset synchronizer and released
synchronously, and each raw reset also passes through a synchronizer of the other domain. Every other register takes
a synchronous reset, so both clocks must run while a reset is held. The resets may be asserted and released in any
order and without regard to either clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - assert
     - ``core_rst_n`` together with the reset of the L2 side. The readies fall at the first ``core_clk`` edge
       after ``core_rst_n`` falls, and a load-store request at that edge is lost. While the core is in reset all
       valid outputs are low and ``version_free`` is zero.
   * - hold
     - each reset is held low for at least 32 ``core_clk`` cycles and 16 ``fabric_clk`` cycles, whichever is
       longer, which is 40 ns at the functional clocks. A reset needs four cycles of its own clock and one of the
       other, so the rule leaves a factor of at least 3.5 at any ratio of the clocks.
   * - release ``core_rst_n``
     - the block sweeps its tags, and ``lsu_req_ready``, ``l2_fill_ready`` and ``l2_probe_ready`` rise 66
       ``core_clk`` cycles after ``core_rst_n`` rises (two synchronizer edges and the 64 slots of the sweep)
   * - release ``fabric_rst_n``
     - the AHB port takes transfers from the third rising edge of ``fabric_clk`` after the release, or from the
       fourth when the release can fall inside the setup or hold window of an edge. An earlier transfer is ignored
       and answered OKAY with read data zero.
   * - after any reset
     - software writes ``CONFIG`` again, since a reset of either domain returns it to its reset value on both sides

The derivation of the minimum length, and what each domain sees while the other is in reset, are given in the
Maluku-L1D Specification, sections Minimum reset length and A reset of one domain alone. In ``scan_mode`` the reset
synchronizers are held inactive, so the reset ports have no effect in test.

Pins and port budgets
=====================

Pins are placed by script on the die edge in bus order, from south to north on the west and east edges and from
west to east on the south edge. All of them lie beside the south band, below the data macro row, and the north edge
has no pin. The widest buses alternate between two layers, with the odd bits on the upper one.

.. list-table::
   :header-rows: 1
   :widths: 9 41 18 22 10

   * - Edge
     - Ports, in order
     - Span (um)
     - Layers
     - Pins
   * - west
     - ``core_clk``, ``core_rst_n``, ``version_*`` (commit, free, squash, start, violation), ``lsu_resp_*``,
       ``lsu_req_*``
     - y = 3.08 to 94.54
     - M4, and M6 for the odd bits of ``lsu_resp_data`` and ``lsu_req_wdata``
     - 418
   * - east
     - ``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_id``, ``l2_fill_last``, ``l2_fill_exclusive``, ``l2_req_*``,
       ``l2_wb_*``, ``l2_fill_data``, ``l2_probe_*``
     - y = 3.08 to 94.82
     - M4, and M6 for the odd bits of ``l2_wb_data`` and ``l2_fill_data``
     - 349
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 4.00 to 19.21
     - M5
     - 20
   * - south
     - ``ahb_*``, with ``fabric_clk`` and ``fabric_rst_n`` at the middle
     - x = 86.94 to 132.92
     - M5
     - 116

Of the 903 signal pins, 290 on the west edge and 221 on the east edge are on M4 and 128 on each of these edges on
M6. The pin shapes at the die edge are 0.084 by 0.024 um on M4, 0.070 by 0.032 um on M6 and 0.024 by 0.084 um on M5.
The abstract gives every pin's place, so a neighbour that abuts the block can meet the pins on their own layer.

The pins lie on the block's own tracks, which have the kit's offsets (M4 and M5 at 0.012 um plus a multiple of
0.048 um, M6 at 0.016 um plus a multiple of 0.064 um), so they meet the chip's tracks only on a placement grid. In
R0 the block's lower left corner must lie on a multiple of 0.192 um in x and y. Mirrored about the vertical axis
(MY), it must lie at 0.024 um plus a multiple of 0.048 um in x, since the width is an odd number of M5 pitches, and
on the same grid as in R0 in y. The height is 2,868.75 M6 pitches, so no placement flipped top to bottom (MX or
R180) puts both the M4 and the M6 pins on tracks, and the abstract declares only the mirror about the vertical axis
(``SYMMETRY Y``).

The input and output delays below are taken outside the block, measured from the mean clock arrival at the block's
registers. The minimum delays of zero mean that the neighbours must hold their outputs at least until that arrival.

.. list-table::
   :header-rows: 1
   :widths: 10 20 13 17 17 13 10

   * - Edge
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Driver
     - Load (fF)
   * - west
     - ``lsu_*``, ``version_*``
     - ``core_clk``
     - 400, 0
     - 400, 0
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - east
     - ``l2_*``
     - ``core_clk``
     - 550, 0
     - 550, 0
     - ``BUFx2_ASAP7_75t_R``
     - 8
   * - south
     - ``ahb_*``
     - ``fabric_clk``
     - 1,100, 0
     - 1,100, 0
     - ``BUFx2_ASAP7_75t_R``
     - 10
   * - south
     - ``scan_*`` in shift
     - chain clock
     - 3,000, 0
     - 3,000, 0
     - ``BUFx2_ASAP7_75t_R``
     - 10

The functional ports keep these budgets in shift. In the functional mode the scan ports are idle and held to the
west edge's budget of their chain's clock. The rest of each period belongs to the block, for the wire and logic
between the pin and its first or last register. The raw resets and the crossings are bounded by one core clock
period (1.0 ns) of ``set_max_delay -ignore_clock_latency`` and are not timed against either clock.

Scan
====

The design has full scan with nine chains of ``SDFHx`` cells, ``scan_in[i]`` to ``scan_out[i]``. To shift,
``scan_en`` and ``scan_mode`` are set to 1 and both clocks run at 100 MHz. For capture, ``scan_en`` goes to 0 with
``scan_mode`` still 1, at the shift frequency. The chains below were traced on the final layout of release 1.1
(s13 layout, rebuilt by run s14), and a shift simulation of that netlist passes through every chain.

=======  ==============  ===========  ==========
Chain    Clock           Length       Inverting
=======  ==============  ===========  ==========
0        ``core_clk``    1,104        no
1        ``core_clk``    1,105        yes
2        ``core_clk``    1,104        no
3        ``core_clk``    1,105        yes
4        ``core_clk``    1,104        no
5        ``core_clk``    1,105        yes
6        ``core_clk``    1,104        no
7        ``core_clk``    1,105        yes
8        ``fabric_clk``  63           yes
=======  ==============  ===========  ==========

The scan ports sit at the western end of the south edge on M5: ``scan_en`` at x = 4.00 um, ``scan_mode`` at
4.81 um, ``scan_in[0]`` to ``scan_in[8]`` from 5.58 to 12.01 um and ``scan_out[0]`` to ``scan_out[8]`` from 12.78
to 19.21 um.

An inverting chain delivers each bit at ``scan_out[i]`` as the complement of the bit shifted in, so the pattern
generator must know the inversion of every chain. The chains hold 8,899 flip-flops. The 20 flip-flops outside them
are the eight stages of the four reset synchronizers, which have an asynchronous reset, and the twelve first stages
of the data synchronizers. The 56 spare flip-flops are in no chain. Loading one pattern takes 1,105 cycles, or
11.05 us at 100 MHz. The memory macros are
not covered by scan, and there is no at-speed test.

Power and supply
================

Power by mode
-------------

The power in the functional mode comes from the testbench's workload run (1.0 GHz and 400 MHz) on the routed layout
at TT, as the sign-off measures it. The power in shift, in a capture cycle and with the block held in reset comes
from a simulation of the final netlist in that mode, whose last 200 cycles (one for capture) give the activity of
every pin (``make power-modes``). Since the macro views carry no power of their own, each macro's share in those
modes is its workload estimate scaled by the clock and by its accesses per cycle in the mode over those in the
workload.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part (mW)
     - Functional workload
     - Shift, 100 MHz
     - Held in reset
     - Capture cycle, 100 MHz
   * - whole block
     - 77.8
     - 8.6 (at most 14.1)
     - 7.5
     - 3.9 (at most 13.1)
   * - memory macros
     - 65.1
     - 3.8 (at most 9.3)
     - 0.0
     - 0.0 (at most 9.3)
   * - standard cells: clock tree and clock gates
     - 3.1
     - 0.61
     - 2.52
     - 0.29
   * - standard cells: registers
     - 6.8
     - 2.06
     - 4.94
     - 1.61
   * - standard cells: other logic
     - 2.8
     - 2.13
     - 0.06
     - 1.97
   * - leakage at TT, contained in the rows above
     - 0.06
     - 0.05
     - 0.07
     - 0.06
   * - run
     - s14
     - p14
     - p14
     - p14

In the functional mode the macros are estimates, 6 mW for each data macro, 5 mW for the tag macro and 3 mW for
each metadata macro, with 0.12 mW on the macros' nets. In shift the macros are not disabled, so their enables follow
the contents of the chains, and the bound takes an access in every cycle. Held in reset, no macro is enabled, and
the power of an idle macro's clock pin and its leakage are not modelled. The activity comes from simulations
without cell delays, so glitch power is not counted. The drop analysis is made at 1.25 times the workload's power,
97.2 mW. The capture cycle is the one cycle of a scan pattern with ``scan_en`` at 0, after the chains were shifted
full, and its figure is the average over that cycle. In run p14 the shifted state enabled no macro in that cycle. The clock gates take ``scan_en`` as their test enable, so only
the gates that the shifted state enables are open in it, and it takes less than a shift cycle. A scan test's
average power is thus the shift figure.

Bumps
-----

The block draws its supply only from the bumps above it, on the package's 50 um grid from (25, 25) um off the die's
south-west corner. VDD and VSS alternate along the rows and columns, so the die holds 16 bumps, eight of each net.

=======  =========  =========  =========  =========
y (um)   x = 25     x = 75     x = 125    x = 175
=======  =========  =========  =========  =========
175      VSS        VDD        VSS        VDD
125      VDD        VSS        VDD        VSS
75       VSS        VDD        VSS        VDD
25       VDD        VSS        VDD        VSS
=======  =========  =========  =========  =========

A pad is taken to be 16 um square, which is an assumption about the package, since it gives no pad size. Each bump
row carries two VDD and VSS pairs of 2.0 um M8 straps and each bump column the same on M9, all within 6.5 um of the
bump centre, so every pad lands on two M9 straps of its own net. The drop analysis feeds each pad at 2 by 2 um points
along both of these straps, one point per strap width over the length of the pad, which gives 16 points per bump and
128 per net, and treats the supply at these points as ideal.

Static drop
-----------

The block's share of the drop limit is 3% of the nominal 0.7 V per rail at 1.25 times the workload's power, from the
bump feed points down to the cells. Since static drop is linear in current, this is 2.4% (16.8 mV) at the power that
sign-off computes. The drop in the package, the bumps and the pad connection to M9 is the integrator's share, and the
two add.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Rail
     - Workload power, against 2.4%
     - 1.25 times workload, against 3%
     - Worst point
     - Run
   * - VDD
     - 12.8 mV, 1.83%
     - 16.0 mV, 2.28%
     - data macro of way 7, (210.4, 140.6) um
     - r32
   * - VSS
     - 12.3 mV, 1.76%
     - 15.4 mV, 2.20%
     - data macro of way 7, (210.4, 140.6) um
     - r32

The maps below show each rail at 1.25 times the workload's power with the bumps, the feed points and the 13 macros.
The hand-off holds the same maps at full resolution.

.. figure:: ../runs/ir_map_vdd.png
   :width: 90%

   VDD drop at 1.25 times the workload's power, run r32.

.. figure:: ../runs/ir_map_vss.png
   :width: 90%

   VSS rise at 1.25 times the workload's power, run r32.

The worst points lie at the macros, whose whole power each enters at one supply terminal in the analysis. The macro
powers are estimates, so the drop figures are estimates too.

Floorplan at the boundary
=========================

The die is 219.888 by 183.6 um (40,371.4 um2). The core lies 1.08 um (four rows) inside the die on each side, so no
cell or macro comes closer than that to the die edge, and the block needs no halo of its own toward a neighbour.

The block uses M1 to M7 for its cells and signals over the whole die, so no chip-level wire may cross it on these
layers. M8 and M9 carry power only, as the block's bump straps, and no signal of the block or of the chip uses them
over the block. The straps take the bump rows and columns and the block is fed only through its bumps, so the chip
lays no supply mesh of its own on M8 and M9 over the block.

Inside the block the macros keep a placement halo of 2 um, and the standard-cell rows stop 2 um from every macro. A
soft placement blockage keeps other logic out of the four channels between the data macro pairs, which hold the way
buses, their repeaters and the pairs' clock buffers. These keep-outs are internal and need nothing from the
integrator.

Views
=====

``make handoff`` builds the views from the final routed database of the flow and collects them in one folder under
the build directory, together with the two IR maps.

.. list-table::
   :header-rows: 1
   :widths: 12 36 24 28

   * - View
     - Contents
     - Use at the chip level
     - Checked in the hand-off
   * - GDS
     - the routed block with the standard cells merged in. Each memory macro is a cell named after the macro
       (``fakeram_256x128``, ``fakeram7_64x256``, ``fakeregfile_64x64``) that holds only a boundary rectangle
       (layer 100, datatype 0) of its LEF size, since the kit has no macro layout.
     - the layouts of the 13 memory macros must be merged into these cells at the chip level before DRC, LVS and
       tape-out
     - reads back with top cell ``maluku_l1d``, the die outline, boundary-only macro cells and the DEF's instance
       counts, and every other cell equals the flow's GDS, on which the sign-off command's DRC and LVS ran
   * - LEF
     - abstract with the outline, the 903 signal pins as placed (136 on the south edge on M5, 290 west and 221
       east on M4, 128 west and 128 east on M6), the VDD and VSS pins on the M8 and M9 bump straps, and
       obstructions over the whole outline on M1 to M7, the pins included, which routers take as part of the pin
     - placement and routing of the core
     - read back against the final DEF: every pin on its layer, shape and edge, and all 16 bumps of the plan land
       on two straps of their own net on M8 and M9. Routed in a chip-level trial of two blocks, R0 and MY, east
       edge to east edge, with every pin on a net: no DRC violation, no open net, no wire under the obstructions,
       and both supplies joined (router and OpenROAD 26Q2). Abutment and the chip's congestion were not tried.
   * - Liberty
     - timing models at SS, TT and FF for the functional mode and for shift, six in all, each written in a session
       of its own, with the block's clock insertion in the clock arcs. Delay arcs are written without on-chip
       variation, setup and hold arcs with it.
     - timing of the core, with the block's derates of 0.95 and 1.05 applied to the models' delay arcs only
     - compared in a wrapper with flat timing of the final netlist and SPEF at the same corner and mode, at a
       tolerance of 5 ps on every port's worst setup and hold slack, both timed without the arcs from inputs that
       the mode holds constant (see Known limits). Inputs agree within 0.7 ps on hold and 1.2 ps on setup,
       outputs within 1.3 ps, and clock pin capacitance within 0.003 fF (s14).
   * - netlist
     - Verilog of the final design with the scan chains stitched, once with the physical cells (fill, tap, edge
       and decap) and their supply pins, and once without them
     - the first for LVS and physical checks, the second for simulation and timing
     - instance counts against the DEF (55,535 and 157,562, the difference being 102,027 physical cells), and the
       second read with each corner's SPEF and timed in both modes
   * - SPEF
     - parasitics of the routed design at SS, TT and FF. The kit has one set of extraction rules, so the three
       files describe the same wires.
     - timing of the block's netlist in the core
     - every loaded driver is annotated (759 drivers of unloaded nets have no parasitics, most of them the spare
       cells' open outputs)
   * - SDC
     - stand-alone constraints, one file for each mode and corner, with the common constraints written in and the
       port delays written as numbers measured on the final layout. The port delays count from the registers'
       mean clock arrival, which moves between corners, so each corner has its own file.
     - timing of the block's netlist in the core
     - each file reads in a fresh session with no file of the sign-off installation, and the arrival and required
       time at every port (891 in the functional mode, 900 in shift) match the project's constraints to 0.001 ps.
       The clocks and bounds as the timer reads them are checked against the sign-off configuration: ``core_clk``
       in the functional mode has the configuration's period exactly, each clock's period and uncertainty meet
       the limits of its mode, and every ``set_max_delay`` is one core period
   * - spare list
     - every spare cell of the final layout, one row each: name, cell, place in um, orientation, cluster and kind,
       the nets of its inputs and clock, and its output
     - metal-only ECOs (see Spare cells and metal-only ECOs)
     - the writer refuses a layout with fewer spares of a kind or cluster than the insertion script's recipe, or a
       spare whose name does not give its cluster and kind
   * - IR map
     - the static drop of VDD and VSS at 1.25 times the workload's power over the bump plan, with the macros
       outlined and the worst point marked
     - supply planning of the package
     - drawn from the sign-off run's drop result, which the script refuses when a line cannot be read

Each check has a bad input that it is seen to reject (``make check-handoff-bad``).

The macros have no layout in the kit, so DRC and LVS of the block treat them as black boxes with their LEF pins. The
Liberty model of each macro comes from its typical-only view, at every corner.

Spare cells and metal-only ECOs
===============================

The base layers hold a reserve of 784 spare cells in 28 clusters, 21 gates, two ``SDFHx1`` flip-flops and five tie
cells in each (Maluku-L1D Specification, section Spare cells). Every spare input is tied low by a ``TIELOx1`` of its
own cluster, every output is open, and the flip-flops' clocks are tied low too, so the spares draw only leakage and
are out of timing. ``make handoff`` writes the list of every spare from the final layout: its name, cell, place in
um, orientation, cluster and kind, the nets of its inputs and of its clock, and its output (open).

A fix after the base layers are released changes only the routing layers M2 to M7 and the vias V1 to V6. The cells,
their places and their own layers up to M1, the power grid (rails on M1 and M2, straps on M5 to M9) and the fill
stay as they are. The fix is made on the final routed database:

#. Take the spares nearest to the logic to be changed from the spare list, and keep each new wire under about
   40 um, or add a spare buffer as a repeater.
#. Disconnect each input of a chosen spare from its tie net and connect it to its new net, and connect the spare's
   output to the net that it is to drive, cutting that net from its old driver where a gate is replaced. A spare
   flip-flop's clock pin goes to the nearest leaf net of its clock (the clock tree's last buffers), and its
   ``SE`` and ``SI`` stay tied, so that it joins no scan chain. The tie cells and the unused spares stay in place.
#. Remove the wires of every net whose pins changed (``odb::dbWire_destroy``), and route them again with
   ``global_route -start_incremental`` and ``-end_incremental`` around the edits and ``detailed_route``. No cell is
   placed, moved or resized, so no detailed placement runs.
#. Extract, time and sign off the result. The sign-off configuration gets a ``[frozen]`` table whose start is the
   released layout's DEF, with ``keep`` naming ``base_layers`` (the same cells in the same places, fill too),
   ``pins``, ``pin_order`` and ``outline``, and ``layers`` naming the changed routing and via layers. ``equiv``
   then compares the changed netlist with the RTL's new synthesis, and the clock check and the project's own skew
   and insertion check judge the flip-flops that joined the tree.

The project's own checks and the hand-off views of the base are made again from the ECO's layout
(for ECO 1, ``make eco1-own-checks`` and ``make handoff-eco1`` at commit 6624e18), each in folders of their own. The floorplan check
then reads the table of the spares that the ECO takes, committed with the ECO, with the inputs that each leaves on
its tie net. A listed spare must have every other input on a driven net that no tie cell holds, and its output
must drive at least one load. A listed spare that is still tied fails, as does a spare that is not listed and is
no longer tied and open. The spare list of the ECO has a further column, ``in_use``, which is ``yes`` for every
spare with a connected output or an input off its tie net. Two views compare the ECO with the release that it
changes:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - view
     - contents
     - check
   * - mask list
     - every layer and datatype of the GDS, named from the platform's layer map where it lies there, with whether it
       changed and the area of the XOR of its merged shapes over the flattened block
     - fails when a layer other than M2 to M7 and V1 to V6 differs, or when no layer differs
   * - abstract changes
     - every difference of outline, pins and obstructions between the two abstracts, each with its reason
     - fails on a difference without a reason, or on a reason that matches none

The bad input of the spare check is one of ``make check-bad-inputs``, and those of the two views are among
``make check-handoff-bad``.

A fix that needs more gates than the clusters within reach hold, a new cell kind, or a change to the macros needs
new base layers.

ECO 1 of release 1.2
--------------------

Release 1.2 is the first such fix (Maluku-L1D Design Review, point P3). It holds the version table's release while
``SWEEP_EN`` is 0 and changes nothing else at the ports. The ECO stage (``make eco1``) starts from release 1.1's
final database as ``make`` rebuilds it and writes a flow variant of its own. From release 1.5 the fix is part of the
RTL of every level and every level is laid out anew, so no ECO is applied. The ECO's patches, scripts and make rules
stay in the repository outside the build and CI, and run at commit 6624e18.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Spare
     - Cluster
     - Connection
   * - ``spare_version_ao222_1``
     - version
     - A1 and A2 on the inverted release, B1 and B2 on the repeated inverted ``SWEEP_EN``, C1 and C2 tied low, Y on
       the six former loads of the inverted release
   * - ``spare_fabric_buf4_1``
     - fabric
     - A on the QN output of the ``SWEEP_EN`` register, Y on the 120 um wire to the version cluster

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure (run s16)
     - ECO 1 against release 1.1
   * - cells added, removed, moved or resized
     - 0 of 157,562, the 96,315 filler cells included
   * - nets rerouted
     - 10 (bound 12): the nine whose pins changed and one tie net of the fabric cluster
   * - masks changed
     - V1 to V6 and M2 to M7. The base layers and M1, V7, M8, V8 and M9 are unchanged, by an XOR of every layer.
   * - reserve left
     - 27 cells in the version cluster (one ``AO222x2``) and in the fabric cluster (no ``BUFx4``), 28 in every other
       cluster, 782 in all
   * - abstract (LEF)
     - outline, pins and obstructions equal to release 1.1's
   * - setup slack of the release path through the new gate, SS
     - 103.9 ps (178.8 ps in release 1.1). The block's worst path is unchanged at 82.2 ps.

The spare list of release 1.2 marks the two spares in use.

The 1.1 GHz grade
=================

The grade, first in release 1.3, is a speed grade of the block's function with ``core_clk`` at 909 ps (1.1 GHz) in
the functional mode. ``fabric_clk`` stays at 2.5 ns, and both clocks run at 10 ns in shift. The grade is laid out
anew from the block's RTL and signed off with a configuration of its own, in which the crossings and the raw resets are bounded by
one core period of 909 ps. It takes the slot of release 1.1 on the chip. Its outline, its signal pins with their
shapes, layers and order, and its supply pins on the bump straps are those of release 1.1, and its cells, wires and
masks are its own. The port budgets of section Pins and port budgets are the same number of picoseconds as in
release 1.1, so the block's own part of each core period is 91 ps shorter.

The grade's views keep the cell name ``maluku_l1d`` and the file names of the 1.0 GHz block, so a chip's library
holds one grade or the other.

Hand-off of the grade
---------------------

``make handoff-grade``, which ``make handoff`` also runs, builds every view of section Views from the grade's final
layout with the same rules and checks, in a folder of its own. Each hand-off SDC is checked against the grade's
configuration: ``core_clk`` in the functional mode must have a period of 909 ps, and every ``set_max_delay`` must
bound by 909 ps. Three further views set the grade beside release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - View
     - Contents
     - Check
   * - abstract changes
     - every difference of outline, pins and obstructions from the abstract of release 1.1, each with its reason
     - fails on any change of the outline or of a pin, even one that is given a reason, and on any other
       difference without a reason
   * - clock insertion
     - the minimum, mean and maximum insertion delay of ``core_clk`` and ``fabric_clk`` at SS, TT and FF on the
       grade's layout and on release 1.1's, measured as in section Clock entry and insertion delay, and the change
       of the mean at each corner
     - fails when a report of either layout lacks a corner, a clock or its figures without derates, or holds a
       line that cannot be read
   * - IR maps
     - the static drop of both rails over the bump plan, drawn from the drop result of the grade's sign-off run
     - as for release 1.1

``make check-handoff-grade-bad`` runs every bad input of ``make check-handoff-bad`` on the grade's views, and two of
the grade's own. The first is an abstract with one pin on another layer and a taller outline, in which every
difference is given a reason. The second is a clock insertion report at TT without the figures of ``fabric_clk``.
The bad input with the other grade's clock writes the period of the 1.0 GHz block, 1000 ps, into the grade's
functional constraints at SS, and 909 ps into those of release 1.1 and of ECO 1.

``make grade-power-modes`` gives the power of shift, of a capture cycle and of the block held in reset on the grade's
layout, as section Power by mode describes for release 1.1. Its reset window holds 2,500 core cycles, the fewest
that end on a ``fabric_clk`` edge at 909 ps.

Clock balancing at the slot
---------------------------

The port budgets count from the block's mean clock arrival at its registers. A grade whose clock tree is longer or
shorter than release 1.1's therefore moves the times at which its ports launch and capture by the change of that
mean, against neighbours that were balanced for release 1.1. When the grade is dropped into the slot, the chip's
clock branch to the slot's ``core_clk`` pin is rebalanced by the change of the mean ``core_clk`` arrival at each
corner. The branch is shortened by a positive change and lengthened by a negative one. The branch to ``fabric_clk``
is rebalanced by the change of the mean ``fabric_clk`` arrival in the same way.

The insertion delays below are the latest arrivals at the registers and macro clock pins, without derates, in ps,
from the hand-off of release 1.6's layouts (``make handoff`` in run r32) beside release 1.1's layout of run s16, for
which the slot's branches were first balanced.

==============  ======  ========================  ========================  ==============
Clock           Corner  Release 1.1, min / mean   Grade, min / mean / max   Change of mean
                        / max
==============  ======  ========================  ========================  ==============
``core_clk``    SS      238.3 / 274.8 / 301.6     251.6 / 284.8 / 302.8     +10.0
``core_clk``    TT      178.2 / 205.9 / 227.7     189.3 / 212.3 / 227.6     +6.4
``core_clk``    FF      144.2 / 167.4 / 186.8     153.5 / 171.5 / 185.1     +4.1
``fabric_clk``  SS      64.2 / 70.9 / 71.3        75.5 / 82.1 / 82.6        +11.2
``fabric_clk``  TT      46.6 / 51.0 / 51.3        53.8 / 58.6 / 59.1        +7.6
``fabric_clk``  FF      36.7 / 40.0 / 40.4        42.3 / 45.9 / 46.5        +5.9
==============  ======  ========================  ========================  ==============

When the grade takes the slot, the chip's ``core_clk`` branch to it is therefore shortened by 10.0 ps at SS,
6.4 ps at TT and 4.1 ps at FF, and its ``fabric_clk`` branch by 11.2, 7.6 and 5.9 ps. The grade has
8,948 clock sinks of ``core_clk`` (8,931 registers and 17 macro clock pins) against release 1.1's 8,863.

The 1.0 GHz block of release 1.6 takes the same slot with its own tree, and the same rule applies to it:

==============  ======  ========================  ========================  ==============
Clock           Corner  Release 1.1, min / mean   Release 1.6, min / mean   Change of mean
                        / max                     / max
==============  ======  ========================  ========================  ==============
``core_clk``    SS      238.3 / 274.8 / 301.6     246.9 / 278.4 / 301.9     +3.6
``core_clk``    TT      178.2 / 205.9 / 227.7     184.9 / 209.7 / 231.7     +3.8
``core_clk``    FF      144.2 / 167.4 / 186.8     150.0 / 171.0 / 192.1     +3.6
``fabric_clk``  SS      64.2 / 70.9 / 71.3        66.3 / 73.0 / 73.6        +2.1
``fabric_clk``  TT      46.6 / 51.0 / 51.3        47.8 / 52.3 / 52.8        +1.3
``fabric_clk``  FF      36.7 / 40.0 / 40.4        37.6 / 41.0 / 41.7        +1.0
==============  ======  ========================  ========================  ==============

Its ``core_clk`` branch is shortened by 3.6, 3.8 and 3.6 ps and its ``fabric_clk`` branch by 2.1, 1.3 and
1.0 ps at SS, TT and FF. It has 8,949 clock sinks of ``core_clk`` (8,932 registers and 17 macro clock pins).
The hand-off's own table of the grade (``maluku_l1d.clock_insertion.txt``) gives the grade beside the 1.0 GHz block
of the same build, labelled ``block_1000``.

The tall-slot derivative
========================

``maluku_l1d_tall`` carries the block's function at 1.0 GHz for a slot 1.2 times as tall as it is wide. It is a
base of its own, laid out anew from the block's RTL with the clocks, port budgets and constraints of sections
Clocks and resets and Pins and port budgets, and signed off with a configuration of its own at a core clock period
of 1000 ps. It does not fit the slot of release 1.1.

The derivative shares with the 1.0 GHz block and the grade the top module ``maluku_l1d``, the cell name and file
names of every view, the standard cells, and the memory macros with their views. Its RTL and testbench are theirs. Its own are the outline, the pins, the masks, the abstract, the timing models
and every other view made from its layout, together with its sign-off configuration, its flow settings and its build
folder (``build/tall``, in which ``make tall-TARGET`` runs any target of the Makefile). A chip's library therefore
holds the views of one configuration for each slot.

Outline and pins
----------------

The die is 183.6 by 219.78 um (40,351.6 um2), against release 1.1's 219.888 by 183.6 um, and the core lies 1.08 um
inside it on each side, as in release 1.1. The derivative has the same 903 signal pins as release 1.1, on the same
edges and layers, with the same shapes and in the same order along each edge. The west and east pins spread over the
whole height instead of the lower half, and the AHB group lies further east, in the channel of the south data row's
eastern pair. The north edge has no pin in either layout.

.. list-table::
   :header-rows: 1
   :widths: 9 39 20 20 12

   * - Edge
     - Ports
     - Release 1.1, span (um)
     - Derivative, span (um)
     - Pins
   * - west
     - ``core_clk``, ``core_rst_n``, ``version_*``, ``lsu_resp_*``, ``lsu_req_*``
     - y = 3.08 to 94.54
     - y = 3.08 to 216.72
     - 418
   * - east
     - ``l2_*``
     - y = 3.08 to 94.52
     - y = 3.08 to 216.68
     - 349
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - x = 4.00 to 19.21
     - x = 4.00 to 19.21
     - 20
   * - south
     - ``ahb_*``, with ``fabric_clk`` and ``fabric_rst_n`` at the middle
     - x = 86.94 to 132.92
     - x = 110.51 to 138.78
     - 116

The spans are those of the pin centres in each layout's final DEF. The placement grid of section Pins and port
budgets holds for the derivative as well. Its width is 3,825 M5 pitches, and its height (3,434.06 M6 pitches) is no
whole number of M4 or M6 pitches, so its abstract also declares only the mirror about the vertical axis.

The bump plan of section Bumps covers the tall die with the same 16 bumps, at x and y from 25 to 175 um. The strip
of 44.8 um north of the last bump row has no bump. Two VDD and VSS pairs of M8 straps cross it around y = 197.4 um,
fed from the M9 bump straps, and they are part of the abstract's supply pins.

Hand-off of the derivative
--------------------------

``make handoff-tall``, which ``make handoff`` also runs, builds every view of section Views from the derivative's
final layout with the same rules and checks, in ``build/tall/handoff``. Each hand-off SDC is checked against the
derivative's configuration, in which ``core_clk`` has a period of 1000 ps in the functional mode and every
``set_max_delay`` bounds by 1000 ps. The routing trial places two of the derivative's blocks from its own abstract,
with a channel that follows the abstract's width. The IR maps are drawn from the drop result of the derivative's
sign-off run over the bump plan of the tall die. The abstract and the masks are not compared with release 1.1's,
since the derivative shares no pin, outline or mask with it.

``make check-handoff-tall-bad`` runs every bad input of ``make check-handoff-bad`` on the derivative's views. The bad
input with the other grade's clock writes 909 ps into its functional constraints at SS. ``make tall-power-modes``
gives the power of shift, of a capture cycle and of the block held in reset on the derivative's layout, as section
Power by mode describes for release 1.1.

Clock balancing at the tall slot
--------------------------------

The port budgets count from the block's mean clock arrival at its registers, so the chip's clock branches to the
tall slot's ``core_clk`` and ``fabric_clk`` pins are balanced for the derivative's own mean arrival at each corner.
Against a branch built for release 1.1's layout, a branch to the tall slot is shortened by a positive change of the
mean and lengthened by a negative one.

The insertion delays below are the latest arrivals at the registers and macro clock pins, without derates, in ps,
from the derivative's hand-off in run r32 beside release 1.1's layout of run s16.

==============  ======  ========================  ========================  ==============
Clock           Corner  Release 1.1, min / mean   Derivative, min / mean    Change of mean
                        / max                     / max
==============  ======  ========================  ========================  ==============
``core_clk``    SS      238.3 / 274.8 / 301.6     273.6 / 306.9 / 322.5     +32.1
``core_clk``    TT      178.2 / 205.9 / 227.7     207.5 / 233.4 / 246.4     +27.5
``core_clk``    FF      144.2 / 167.4 / 186.8     168.3 / 192.0 / 205.5     +24.6
``fabric_clk``  SS      64.2 / 70.9 / 71.3        58.6 / 65.2 / 65.8        -5.7
``fabric_clk``  TT      46.6 / 51.0 / 51.3        42.8 / 47.3 / 47.9        -3.7
``fabric_clk``  FF      36.7 / 40.0 / 40.4        33.8 / 37.2 / 37.9        -2.8
==============  ======  ========================  ========================  ==============

The derivative's ``core_clk`` therefore arrives 32.1 ps later than release 1.1's at SS, 27.5 ps at TT and 24.6 ps at
FF, so the chip's ``core_clk`` branch to a tall slot is that much shorter than one to a slot of release 1.1. Its
``fabric_clk`` arrives 5.7, 3.7 and 2.8 ps earlier, and the ``fabric_clk`` branch is that much longer. The derivative
has 8,949 clock sinks of ``core_clk`` (8,932 registers and 17 macro clock pins) against release 1.1's 8,863.

Known limits
============

* The memory macros have typical-only views. Their timing enters every corner with a 10% derate, and their power
  for the drop analysis is estimated. The margins of stages S1 and S2, the arcs of the block's Liberty models that
  pass through a macro, the power by mode and the drop figures are therefore estimates.
* The timing models are written with each input of a gate timed alone, as sign-off's timer does. Where one net
  drives several inputs of a gate, their joint switching is not modelled, in the models or in the block's sign-off.
  The models were compared with flat timing at ideal transitions at the ports only.
* The OpenSTA of the installed OpenROAD, which times the block's sign-off, adds to a gate's output transition the
  transition of an input that the mode holds constant, a fault that OpenSTA has since corrected. The router that
  writes the models leaves such inputs out, so a top timed with the models in that timer can be a few picoseconds
  more optimistic than flat timing of the block in it (5.9 ps on the setup of ``l2_probe_valid`` in shift at SS,
  a path with 9 ns of slack). The model check therefore times both views without those arcs.
* A model pin presents its port net as a lumped capacitance. With the ``BUFx2`` drivers of the block's constraints
  on the inputs, a model at SS differed from flat timing, where the driver sees the routed net, by up to 22 ps
  (pessimistic) and 7.9 ps (optimistic, hold of ``l2_fill_data``). Hold at the top should keep that margin on the
  east and west inputs.
* The capture cycle was analysed for one shifted pattern only, and there is no pattern set. The macro power in
  shift, capture and reset is estimated from the macros' enables (see Power by mode).
* The block relies on the rules of the L2 side given in the Maluku-L1D Specification, section L2 messages.
* The bound on the time to a probe's answer is counted from the design, not proven, holds only while L2 takes
  ``l2_wb`` beats without stalls, and grows with each version that leaves the active state during the probe.
* The core must keep the rules of the Maluku-L1D Specification, section States and commands (start order, no squash
  of the head, no access after a commit or squash), and after each violation report those of the section Violations
  (a squash of the named version even as the head, no commit of it after the pulse, no squash for a report of a
  version already squashed).
* The release of an ID can take up to two sweeper passes, about 4,100 cycles under full load. No ID is released while
  ``SWEEP_EN`` is 0, from the ``core_clk`` edge after the one at which the core takes the write (release 1.2). Release
  1.1 went on releasing IDs that a finished pass had swept (Maluku-L1D Design Review, point P3).
* After a pass that frees IDs the sweeper starts one more full pass, because the pass-done flag is registered and
  still shows IDs awaiting a sweep at the pass's end. It breaks no rule of the specification, but costs port slots and
  power while the core is busy.
* Only the default of ``LINE_BUFFERS`` is built and taken to sign-off. The testbench also runs six and eight
  buffers, and the other legal values are not simulated.
* Capture runs at the shift frequency only, and there is no at-speed test.
* Hold at FF has 16.5 ps of margin in both modes (s14). Flat timing across the core may read a few ps less hold
  inside the block than its own sign-off does, so the margin is kept in the block.
