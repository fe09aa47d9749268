Release run s8
==============

Release 1.0 is commit 18f2c3b. The run was made from a fresh clone of that commit whose build folder was empty, so
every result came from the committed files and the installed tools, with eight threads::

    make signoff THREADS=8 FLOW_CORES=8
    make -k handoff IR_MAP_NAME=s8

``make signoff`` ran from 09:12 to 09:39 UTC and exited 0. ``make handoff`` ran to 10:03 and exited 2, on the
timing model check alone; ``-k`` let every other view and check finish.

Sign-off
--------

Synthesis, the flow to GDS and the whole sign-off run gave the layout of run s7 exactly, and the sign-off figures
of the two runs are equal (``runs/signoff_s8.txt``; the run's record check compared 17 figures with those kept from
s7, and all agreed). The lock check had no locked copy to compare beside the clean clone and was not applicable.

::

    SIGNOFF PASS maluku_l1d: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_lost_cycles=0 bench_hit_latency=4 synth_cells=45985 die_area_um2=40371 core_area_um2=39505
      cell_area_um2=7887.8 wire_length_um=7.1085e+05 power_mw=77.608 period_ns=1 setup_slack_ns=0.041341
      hold_slack_ns=0.013511 timed_endpoints=40382 exceptions=10 excepted_endpoints=216 max_delays_ns=1

The project's own checks in the same run::

    RESET XCHECK PASS                        (RTL, and again on the routed netlist)
    SCAN SHIFT PASS                          (nine chains, 256 bits each, 0 wrong)
    slvt share: PASS: 2.8% of 54348 standard cells, limit 32%
    2879 checks passed, 0 failed             (floorplan and settings, utilization 54.4% after placement)
    clock_tree: core_clk skew 31.9 ps (limit 80), insertion delay 309.8 ps (limit 350), 8863 sinks

Hand-off
--------

Every view was written: the GDS, the abstract LEF, six Liberty models, both netlists, the SPEF of each corner, six
stand-alone SDC files and the two IR maps. Their checks passed, except the comparison of the models with flat
timing, which failed in all six mode and corner runs.

==================  ===========================================================================
View                Check in run s8
==================  ===========================================================================
GDS                 top cell ``maluku_l1d``, 219.888 x 183.6 um, macro cells hold their boundary only
LEF                 903 signal pins on their edges and layers, 16 bumps each on two straps of
                    their own net on M8 and M9, obstructions on M1 to M7
Liberty             903 pins in each of the six models
netlists            54,361 and 156,149 instances, as in the DEF
SPEF                163 drivers without parasitics at each corner, none of them loaded
SDC                 each file reads alone; port arrivals and required times match the project's
                    constraints within 0.001 ps (891 ports in func, 900 in shift)
model vs flat       fails: see below
==================  ===========================================================================

The model check gives the worst error over all ports of each group as model minus flat slack, in ps, so a
positive figure is optimistic. The tolerance is 5 ps.

===========  ===================  ===================
Run          Inputs               Outputs
===========  ===================  ===================
func SS      -23.42 to +0.17      -1.15 to +0.27
func TT      -17.64 to +0.12      -0.98 to +0.73
func FF      -14.25 to +0.08      -0.78 to +0.22
shift SS     -23.42 to +1.57      -1.05 to +4.76
shift TT     -17.64 to +0.69      -0.98 to +3.26
shift FF     -14.25 to +0.56      -0.58 to +1.82
===========  ===================  ===================

The misses are pessimistic, on the inputs whose paths pass AO332x1 and OA332x1 cells, which the router's timer
that writes the models gives shorter arcs than OpenSTA (record Timing models against the flat block). The item is
listed in the pending list.

Not run: DRC and LVS on the hand-off copy of the GDS (the sign-off run checked the flow's GDS), and the LEF in a
chip-level router.
