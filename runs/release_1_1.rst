Release 1.1 runs
================

Release 1.1 adds a reserve of spare cells to the base layers, registers ``l2_probe_ready`` like the other two
readies (Maluku-L1D Design Review, point P1), specifies when the violation log takes entries after a fabric reset
(point P2), and changes one setting of the flow. The runs below led to its layout. Each flow run was made at a
fixed thread count, and the flow gave the same DEF at four and at eight threads.

Closure
-------

The probe-ready fix adds one register, but synthesis of the changed RTL gave 45,443 cells against 44,590, and the
layout came out different throughout. Run x1 took that netlist through the flow of release 1.0:

===========================  ===========  ===========  ===========  ===========
Run                          Setup, SS    Hold, FF     Skew         Insertion
===========================  ===========  ===========  ===========  ===========
s12 (release 1.0)            +54.5        +16.2        38.1         318.5
x1, probe-ready fix          +15.8        +12.4        56.4         341.6
===========================  ===========  ===========  ===========  ===========

Slack in ps from ``signoff run --only slack,electrical,clocks``, skew and insertion delay in ps at SS from the
project's clock tree check. The worst setup paths of x1 start at ``l2_probe_valid`` and ``l2_wb_ready`` on the east
edge. Their inputs also fan out to registers whose hold the repair pads with buffers at the data pin, so four hold
buffers lie on the setup path::

    l2_probe_valid (in)                        0.8630
    input191/Y (BUFx3_ASAP7_75t_SL)            0.8902
    _061509_/Y (AO21x1_ASAP7_75t_R)            0.9306
    hold14816/Y (BUFx4_ASAP7_75t_R)            0.9679
    rebuffer4468/Y (INVx3_ASAP7_75t_SL)        0.9955
    _061537_/Y (AO32x1_ASAP7_75t_R)            1.0573
    hold14564/Y (BUFx4_ASAP7_75t_R)            1.0989
    hold14565/Y (BUFx4_ASAP7_75t_R)            1.1399
    hold14566/Y (BUFx2_ASAP7_75t_R)            1.1703
    hold15594/Y (BUFx2_ASAP7_75t_R)            1.1990
    u_copy_engine.probe_line_q[26]/D           0.0158   slack (MET)

The repair after the clock tree aimed at only 10 ps of setup slack (``SETUP_SLACK_MARGIN``). In release 1.0 routing
gave back 28 ps over the placement estimate, but such port paths are mostly cell delay, so here routing gave back
2 ps, and the routed hold repair then took 8.5 ps more. The aim was raised to 60 ps, a little above the setup
margin of release 1.0, so that the margin no longer rests on what routing gives back:

===============================================  =============  =============  ===========  ===========
Run                                              Setup, SS      Hold, FF       Skew         Insertion
===============================================  =============  =============  ===========  ===========
x2, aim 60                                       +89.7 (flow)   +17.2 (flow)   54.4         338.2
x3, aim 60 and the tree's skew bound 30 ps       +80.8 (flow)   +17.0 (flow)   47.3         352.2
x4, spares on the RTL of release 1.0, aim 10     +39.3          +16.4          45.6         325.2
s13, spares, probe-ready fix and aim 60          +82.2          +16.5          46.6         316.7
===============================================  =============  =============  ===========  ===========

Run x3 bounded the tree builder's skew at 30 ps, where it spends up to 50 ps on data paths, to see whether the
insertion delay of x2 came from that. It made the tree later by 14 ps and failed the insertion limit, so the bound
stays at 50 ps. Run x4 put the spares into the layout of release 1.0 alone: the spares load no path, but with them in
place the repair after placement took another course (it resized no cell, where the baseline resized 7,888), and
setup at SS fell by 15 ps. Deleting the spares before that repair gave the baseline back exactly, and deleting them
after it did not. Run s13 combines the three changes and is the layout of release 1.1.

Against release 1.0 the layout of s13 keeps every margin but the skew. Setup at SS rose from 54.5 to 82.2 ps, hold
at FF from 16.2 to 16.5 ps, and the insertion delay fell from 318.5 to 316.7 ps. The drop at the workload's power is
1.82% on VDD and 1.75% on VSS (2.27% and 2.19% at 1.25 times), against 1.82% and 1.76%. The skew rose from 38.1 to
46.6 ps, more than a tenth of its 41.9 ps margin. Its cause is the tree builder, which spends skew on data paths up
to its bound of 50 ps: the registers' arrivals now spread over 50 ps where those of release 1.0 spread over 40. The
limit is 80 ps, and no hold path needs that margin, since hold is repaired on the tree as built.

Spare-cell reserve
------------------

The reserve is 28 clusters of 28 cells (Maluku-L1D Specification, section Spare cells), inserted after the global
placement. From s13:

=====================================================  ============  ============
Figure                                                 s12           s13
=====================================================  ============  ============
standard cells (without fill, decap and tap)           53,931        55,522
of which spares                                        0             784
spare area                                             0             84.9 um2
standard-cell area                                     7,800.8 um2   8,000.9 um2
utilization at the floorplan                           52.6%         52.8%
utilization, final                                     54.9%         55.4%
SLVT share                                             8.5%          5.7%
=====================================================  ============  ============

The spares add 84.9 um2, 1.1% of the standard-cell area of release 1.0 and 0.21 points of utilization. The rest of
the change in cells and area comes from the new synthesis and the higher setup aim. The floorplan check counts the
spares by kind and cluster (784 in 28 clusters, 8,115 checks passed), the scan shift check passes with the 56 spare
flip-flops outside the nine chains, and the four-state reset check passes on the routed netlist. The sign-off
command's equivalence, RTL and structure checks needed no entry for the spares.

Candidate run s13
-----------------

``signoff run --record`` on the layout of commit 57df30e, built by ``make final gds`` (22:07 to 22:33 UTC), printed
SIGNOFF PASS with 28 checks passed and wrote the figures to ``runs/signoff.csv`` (``runs/signoff_s13.txt``). The
project's own checks passed on the same layout::

    RESET XCHECK PASS                        (RTL, and again on the routed netlist)
    SCAN SHIFT PASS                          (nine chains)
    slvt share: PASS: 5.7% of 55522 standard cells, limit 32%
    8115 checks passed, 0 failed             (floorplan and settings, spares included)
    clock_tree: core_clk skew 46.6 ps (limit 80), insertion delay 316.7 ps (limit 350), 8863 sinks

The mutation check caught 30 of 30 mutants of the whole draw and 18 of 20 of the control draw. The draw of the
changed RTL holds the same two survivors, 97 and 98 (record Surviving mutants of the changed RTL).

Release run s14
---------------

Release 1.1 is commit 9721bfb. It holds the layout of run s13, the bench with the counts of the report check and
the ninth run, the proof of mutant 97 in ``make ci``, and ``runs/signoff.csv`` with the bench's new figures. The
run was made from a fresh clone of that commit whose build folder was empty, with eight threads::

    make signoff THREADS=8 FLOW_CORES=8
    make -k handoff IR_MAP_NAME=s14
    make -k check-handoff-bad
    make -k check-bad-inputs
    make power-modes

``make signoff`` ran from 23:30 to 23:57 UTC and exited 0. Synthesis and the flow to GDS gave the DEF of run s13
exactly, and every figure of the sign-off equals those of s13 (``runs/signoff_s14.txt``). The record check compared
19 figures with ``runs/signoff.csv`` and all agreed. The lock check had no locked copy to compare beside the clean
clone and was not applicable.

::

    SIGNOFF PASS maluku_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_lost_cycles=0 bench_hit_latency=4 bench_report_checks=0 bench_report_checks_near_squash=0
      synth_cells=45443 die_area_um2=40371 core_area_um2=39505 cell_area_um2=8000.9 wire_length_um=7.1994e+05
      power_mw=77.784 period_ns=1 setup_slack_ns=0.082201 hold_slack_ns=0.016479 timed_endpoints=40382
      exceptions=10 excepted_endpoints=216 max_delays_ns=1

The project's own checks in the same run::

    RESET XCHECK PASS                        (RTL, and again on the routed netlist)
    SCAN SHIFT PASS                          (nine chains, 256 bits each, 0 wrong; 56 spare flip-flops outside)
    slvt share: PASS: 5.7% of 55522 standard cells, limit 32%
    8115 checks passed, 0 failed             (floorplan and settings, 784 spares in 28 clusters)
    clock_tree: core_clk skew 46.6 ps (limit 80), insertion delay 316.7 ps (limit 350), 8863 sinks

The mutation check caught 30 of 30 mutants of the whole draw and 18 of 20 of the control draw (bars 26 and 14).
Mutants 97 and 98 survive the bench. Mutant 97 is proven equivalent by ``make mutant-proofs``, and mutant 98 is
open (record Surviving mutants of the changed RTL).

``make handoff`` ran to 00:25 and exited 0, with every view written and every check passed: the GDS (318 cells
equal to the flow's GDS, the macros' boundaries aside), the abstract (903 signal pins), the six Liberty models
(903 pins each), both netlists (55,535 and 157,562 instances, as in the DEF, with 102,027 physical cells), the SPEF
of each corner (759 drivers of unloaded nets without parasitics, most of them the spares' open outputs, against 102
in release 1.0), the stand-alone SDC files (891 and 900 ports, within 0.001 ps of the project's constraints), the
spare list (784 spares in 28 clusters), the IR maps, and the routing trial of the abstract (every pin of both blocks
reached, no DRC violation, no open net). The flat sessions of the model check disabled 129 arcs from held inputs in
the functional mode and 1,095 in shift, against 12 and 987 in release 1.0, since every spare input is tied, and the
model sessions none. The worst model errors in ps, model against flat:

===========  ===================  ===================  ===================
Run          Input hold           Input setup          Outputs
===========  ===================  ===================  ===================
func SS      -0.22 to +0.18       -1.11 to +0.24       -1.27 to +0.44
func TT      -0.63 to +0.03       -0.75 to +0.06       -0.95 to +0.29
func FF      -0.18 to +0.05       -0.54 to +0.13       -0.78 to +0.26
shift SS     -0.22 to +0.24       -1.11 to +0.24       -1.27 to +0.01
shift TT     -0.63 to +0.17       -0.75 to +0.06       -0.95 to +0.09
shift FF     -0.18 to +0.10       -0.54 to +0.13       -0.68 to +0.08
===========  ===================  ===================  ===================

All lie within the tolerance of 5 ps. ``make -k check-handoff-bad`` ran to 00:26 and exited 0: each of the seven bad
inputs of the hand-off failed as it must.

``make -k check-bad-inputs`` ran to 00:31 and exited 0: each of the twelve bad inputs of the project's own checks
failed as it must, among them the two new ones::

    bad-spares: fails as it must (exit 1): FAIL: cluster c07 has 1 nand2 spares, not 2
    bad-mutant-proof: fails as it must (exit 2):   Networks are not equivalent.

``make power-modes`` (run p14) ran to 00:42 and exited 0, with every pin annotated in each mode:

=====================================  ===========  ===========  ===========
Part (mW, TT)                          Shift        Capture      Reset
=====================================  ===========  ===========  ===========
standard cells                         4.797        3.864        7.520
memory macros, estimate                3.802        0.000        0.000
block, estimate                        8.599        3.864        7.520
block, bound                           14.071       13.138       -
=====================================  ===========  ===========  ===========

Against p12 and p13 on the layout of release 1.0, shift rose from 8.19 to 8.60 mW, mostly in the macros, whose
enables follow the chains' contents, and the capture cycle fell from 6.07 to 3.86 mW, since the shifted state
enabled no macro in that cycle. The spares add only leakage, as their inputs and clocks are tied.

The local CI run (``.ci/run`` in a clean clone with an empty home folder) passed on commit 9721bfb in 502 s.
