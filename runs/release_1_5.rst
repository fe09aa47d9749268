Release 1.5 runs
================

Release 1.5 mends five faults of the block's function that showed at its ports (Maluku-L1D Design Review, points P4
to P8) in the RTL that every level carries, and lays out the 1.0 GHz block, the 1.1 GHz grade and the tall-slot
derivative anew from it. Release 1.2's change (point P3) is applied to the RTL and bench instead of the patched copy,
so the metal-only ECO of release 1.1's layout is no longer a level of its own. Its patches, scripts, make rules and
configuration stay in the repository outside the build and CI, and run at commit 6624e18.

Tests before and after the mends
--------------------------------

Each new test was run on the RTL of release 1.4 with release 1.2's patch applied (commit c10fce1) and on the mended
RTL. Every other run of the bench passed on both.

.. list-table::
   :header-rows: 1
   :widths: 30 8 50 12

   * - Case (run)
     - Point
     - Release 1.4 RTL
     - Mended
   * - ``probes_behind_wb_stall`` (probes)
     - P4
     - the RTL's assertion "write-back buffer started while busy" stops the run; with the stop ignored, ``l2_wb``
       changes before it is taken and 0 of 2 and 0 of 3 probes are answered
     - passes
   * - ``store_beside_set_miss`` (directed)
     - P5
     - an upgrade of the stored line 6 cycles after the miss, the missed line lost after its install, and the
       head's store over a speculative read not flagged
     - passes
   * - ``first_stores_back_to_back`` and ``r3_allocation_table_full`` (directed)
     - P6
     - 20 of 48 stores accepted and answered without effect, in every trial
     - passes
   * - ``sweep_pacing_full_load`` (directed)
     - P7
     - 63 of 63 gaps between sweeper jobs are 25 cycles, the ID released 2,051 cycles after its commit
     - passes
   * - ``make config-reset-check``
     - P8
     - 20 of 500 points fail with the register's path 100 ps late: a waiting ``CONFIG`` write answers OKAY into a
       handshake held in reset
     - passes

On the mended RTL, the sweeper's jobs come 32 cycles apart under full load and hold the port for 448 of 2,499
cycles (18%), and the 48 first stores of ``first_stores_back_to_back`` all take effect with 128 cycles refused. The
48 back-to-back stores into existing copies of ``s6_consecutive_store_hits`` took 132 cycles, against 113 before,
because the ready rule counts every store in S1 and S2 as one that may need a pending-allocation entry.

A fault of the bench
~~~~~~~~~~~~~~~~~~~~

With all five mends, the resets run failed in ``r8_fabric_reset_alone`` and ``r8_both_resets`` with 5 errors: a
write-back of line 000033361 whose data the model did not expect, and two probe answers with speculative data and no
report. Each mend alone passed. A trace of the model showed every commit after the core reset of
``r8_core_reset_alone`` ignored, because the model's head was a version whose start the block never took. The bench
left its version command drives as they were while ``core_rst_n`` was low, so a start driven in the cycle in which
the reset fell stayed on the port and was taken by the model at the first edge after the release, while the block
was still in synchronized reset. The mends only moved the random traffic so that a start met the reset. The bench now
drives no command while ``core_rst_n`` is low, and every run passes.

Layout trials
-------------

The mended RTL was laid out in the working checkout at ``FLOW_CORES=8`` before the release run, with release 1.4's
flow.

=======  ============  ===========================================  ===============================================
Run      Level         Flow figures after the routed repair          Result
=======  ============  ===========================================  ===============================================
t1       1.0 GHz       setup +85.7 ps SS, hold +37.5 SS / +16.8 FF   skew 43.4 ps, insertion 323.3 ps
g_t1     grade         setup +33.9 ps SS, hold +34.4 SS / +16.9 FF   skew 36.7 ps, insertion 305.7 ps
d_t1     derivative    setup +92.4 ps SS, hold +37.8 SS / +16.7 FF   skew 52.2 ps, insertion 357.3 ps: fails 350 ps
=======  ============  ===========================================  ===============================================

In d_t1 the latest sinks were the clock pins of the metadata macro ``g_meta[2]`` (357.3 ps) and of the data macro
``g_way[3]`` (346.1 ps), while every register arrived by 350 ps. Both macros' clock buffers hung from
``clknet_5_1``, a net one buffer deeper than the others above the leaves, which the choice by distance alone had
taken because it was nearest. Weighing each net's lateness by one micrometre a picosecond (d_t2) moved
``g_meta[2]`` to a shallower net but hung ``g_meta[3]`` from the deep one, at 352.2 ps. Only nets driven within 15 ps
of the earliest are now taken (d_t3), which leaves 9 of 11 nets for the 13 macros.

=======  ============  ===========================================  ===============================================
Run      Level         Flow figures after the routed repair          Result
=======  ============  ===========================================  ===============================================
d_t2     derivative    setup +85.1 ps SS, hold +37.1 SS / +16.8 FF   skew 48.5 ps, insertion 352.2 ps: fails
d_t3     derivative    setup +87.5 ps SS, hold +37.0 SS / +14.6 FF   skew 30.9 ps, insertion 333.4 ps
t2       1.0 GHz       setup +86.7 ps SS, hold +37.3 SS / +16.9 FF   skew 41.5 ps, insertion 321.5 ps
g_t2     grade         setup +24.3 ps SS, hold +38.8 SS / +16.5 FF   skew 39.3 ps, insertion 307.0 ps
=======  ============  ===========================================  ===============================================

The skew and insertion figures are the project's clock tree check on the extracted final layout. The slacks are the
flow's own, which sign-off's have followed within about 10 ps.

Release run r31
---------------

Run r31 cloned commit a7103ed into an empty folder with an empty build folder and ran one ``make signoff`` at
``THREADS=10 FLOW_CORES=8 SIGNOFF_OPTIONS=--record``, from 08:31 to 10:12 UTC (1 h 40 min), without a stop. It built
the 1.0 GHz block from synthesis to GDS, signed it off, proved its routed netlist against the RTL, ran its own checks
and the AHB port's core-reset bench, then built and signed off the grade and the derivative in their own folders with
their proofs and own checks. Every level printed SIGNOFF PASS:

=====================  ===========  ==========  =========  ==========  ==============
Level                  Checks       Setup SS    Hold FF    Power       Record
=====================  ===========  ==========  =========  ==========  ==============
``maluku_l1d``         27 passed    +96.2 ps    +15.7 ps   77.9 mW     17 figures set
``maluku_l1d_1100``    28 passed    +28.3 ps    +16.2 ps   86.0 mW     17 figures set
``maluku_l1d_tall``    27 passed    +90.9 ps    +14.0 ps   78.2 mW     17 figures set
=====================  ===========  ==========  =========  ==========  ==============

The record check wrote each level's figures to ``runs/signoff.csv`` instead of comparing them, since every layout is
new, so it is not applicable in this run. The lock check is not applicable in a clone beside which no locked folder
lies. The excerpt of the run is ``runs/signoff_r31.txt``. The routed layouts equal those of the trials t2, g_t2 and
d_t3 in their clock figures (skew 41.5, 39.3 and 30.9 ps, insertion delay 321.5, 307.0 and 333.4 ps), and sign-off's
setup slack at SS lies 9.5, 4.0 and 3.4 ps above the flow's own figure of those trials.

============================================  =============  =============  =============
Own check                                     1.0 GHz block  Grade          Derivative
============================================  =============  =============  =============
four-state reset check, RTL and netlist       pass           pass           pass
scan shift through nine chains                pass           pass (909 ps)  pass
SLVT share                                    11.2%          21.0%          6.3%
floorplan, spare and settings checks          8,129 pass     8,129 pass     8,264 pass
utilization at placement                      54.4%          54.4%          54.8%
skew and insertion delay at SS                41.5, 321.5    39.3, 307.0    30.9, 333.4
proof of the routed netlist against the RTL   equivalent     equivalent     equivalent
============================================  =============  =============  =============

The worst setup paths at SS are ``l2_probe_valid`` into the copy engine's probe register (1.0 GHz block),
``l2_fill_valid`` into the enable of the fill beat's clock gate (grade) and ``l2_wb_ready`` into the write-back
buffer's valid register (derivative), all east-edge inputs.

The build folder held 14 GB at the end of ``make signoff``, the 1.0 GHz block's hand-off included, which ran beside
the grade's and the derivative's sign-off from 09:25 to 09:58 UTC. The machine's memory in use, sampled every 20 s,
peaked at 27.4 GB, with that hand-off, a CI-level sign-off check of the working checkout and a bench build also
running, so the run's own share was not separated.

Hand-off
--------

The 1.0 GHz block's views were made and checked in the same clone from 09:25 to 09:58 UTC, beside the grade's and
the derivative's sign-off, once its own sign-off had ended (``make handoff-views ir-map`` and ``make check-handoff``).
After ``make check-bad-inputs``, in which all 16 own bad inputs failed as they must, one ``make handoff`` ran from
10:16 to 12:03 UTC and exited with status 0. It made and checked the grade's views (abstract with 0 differences from
the 1.0 GHz block's in 2,760 facts of outline and pins, clock insertion table, IR maps 2.51% and 2.42% at 1.25 times)
and the derivative's (IR maps 1.79% and 2.05%), and checked the 1.0 GHz block's views once more. The routing trial of
two blocks of each level's abstract passed with no DRC violation and no open net. The clock insertion of each level
against release 1.1's layout is in the Maluku-L1D Integration Notes, sections Clock balancing at the slot and Clock
balancing at the tall slot. The reference of the hand-off's own tables is the 1.0 GHz block of the same build, still
labelled ``release_1.1`` at the release commit.

``make check-handoff-bad`` and ``make check-handoff-grade-bad`` ran once the views of their levels stood, and
``make check-handoff-tall-bad`` after ``make handoff``. All 8 cases of the 1.0 GHz block, 10 of the grade (the 8 and
the abstract kept against the 1.0 GHz block's and the clock insertion table) and 8 of the derivative failed as they
must. Two further names in the hand-off's list of cases, the mask list and the abstract
comparison of release 1.2's ECO, had lost their rules with the ECO's include, and make passed them without running
anything. The list no longer names them (commit 80e806a, after the release commit).

What was not run or not checked
-------------------------------

- The power by mode (shift, capture, reset) of the three layouts was not measured.
- The memory of the sign-off alone was not separated from the work that ran beside it.
- Every level's layout comes from one draw of the flow, and every figure that touches a macro rests on the kit's
  typical-only views.
- The cases that catch mutants 20 and 104 came after the release commit, so run r31's bench and gate-level runs did
  not include them. CI on commit 235a786 ran them.
