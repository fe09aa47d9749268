Release 1.6 runs
================

Release 1.6 mends the ready rule of the load-store port (Maluku-L1D Design Review, point P9) in the RTL that every
level carries, and lays out the 1.0 GHz block, the 1.1 GHz grade and the tall-slot derivative anew from it.

Cause and mend
--------------

Release 1.5's rule counted the pending allocations, every store in S1 and S2 and the store accepted in the cycle, and
allowed one, since the table had two entries and a store's need for a new copy is known only in S2. Two stores in
consecutive cycles closed the port for two cycles, and two stores two cycles apart for one, whether or not they
allocated. With a registered ready, up to three accepted stores (in S2, in S1 and at the port) and the store offered
next can still need an entry when the decision is taken. The table now has four entries, and the rule allows three
of the entries that stay in the next cycle, the stores in S1 and S2 and the store accepted in the cycle. The count
reads registers only, so the ready register does not wait for S2's tag compare.

Test before and after the mend
------------------------------

``store_hits_refused_cycles`` (``+test=directed``) offers four runs of 96 accesses of the head into its own copies of
two lines in every cycle, and counts the refused cycles against the drains' held slots, one per store. It was run on
release 1.5's RTL (commit 44467d7) and on the mended RTL (commit 18ddf92). Every other run of the bench passed on both.

===============================  =================================================  ================================
Run of 96 accesses               Release 1.5 RTL                                    Mended
===============================  =================================================  ================================
two stores, six loads            144 cycles, 48 refused against 24 drains: fails    120 cycles, 24 refused
stores only                      129 refused against 96 drains: fails               95 refused in the run, 1 after
two stores two cycles apart      132 cycles, 36 refused against 24 drains: fails    120 cycles, 24 refused
two stores three cycles apart    120 cycles, 24 refused                             120 cycles, 24 refused
===============================  =================================================  ================================

The last run is a control of the count, which is right on both RTLs. On the mended RTL the 48 first stores of
``first_stores_back_to_back``, each needing a new copy, all take effect with 48 cycles refused between them, against
128 on release 1.5's RTL.

Layout trials
-------------

The mended RTL was laid out in the working checkout at ``FLOW_CORES=8`` with release 1.5's flow before the release
run.

=======  ============  ===========================================  ===============================================
Run      Level         Flow figures after the routed repair          Clock tree check
=======  ============  ===========================================  ===============================================
t3       1.0 GHz       setup +65.1 ps SS, hold +37.6 SS / +16.9 FF   skew 39.0 ps, insertion 317.0 ps
g_t3     grade         setup +17.2 ps SS, hold +38.1 SS / +16.6 FF   skew 33.8 ps, insertion 318.0 ps
d_t4     derivative    setup +85.4 ps SS, hold +40.4 SS / +16.7 FF   skew 32.1 ps, insertion 338.7 ps
=======  ============  ===========================================  ===============================================

Sign-off's design, bench, coverage and mutant checks on the mended RTL, before the new case was merged (run m35),
caught 30 of 30 mutants and 18 of 20 of the control draw, with mutants 97 and 98 surviving as before.

Release run r32
---------------

Run r32 cloned commit 2a601b7 into an empty folder with an empty build folder and ran one ``make signoff`` at
``THREADS=10 FLOW_CORES=8 SIGNOFF_OPTIONS=--record``, from 14:06 to 15:27 UTC (1 h 21 min), without a stop. It built
the 1.0 GHz block from synthesis to GDS, signed it off, proved its routed netlist against the RTL, ran its own checks
and the AHB port's core-reset bench, then built and signed off the grade and the derivative in their own folders with
their proofs and own checks. Every level printed SIGNOFF PASS:

=====================  ===========  ==========  =========  ==========  ==============
Level                  Checks       Setup SS    Hold FF    Power       Record
=====================  ===========  ==========  =========  ==========  ==============
``maluku_l1d``         27 passed    +64.1 ps    +15.9 ps   78.3 mW     17 figures set
``maluku_l1d_1100``    28 passed    +16.0 ps    +16.2 ps   86.5 mW     17 figures set
``maluku_l1d_tall``    27 passed    +89.2 ps    +15.7 ps   78.7 mW     17 figures set
=====================  ===========  ==========  =========  ==========  ==============

The record check wrote each level's figures to ``runs/signoff.csv`` instead of comparing them, since every layout is
new, so it is not applicable in this run. The lock check is not applicable in a clone beside which no locked folder
lies. The excerpt of the run is ``runs/signoff_r32.txt``. The routed layouts equal those of the trials t3, g_t3 and
d_t4 in their clock figures. Sign-off's setup slack at SS lies 1.0 and 1.2 ps below the flow's own figure of t3
and g_t3, and 3.8 ps above that of d_t4.

============================================  =============  =============  =============
Own check                                     1.0 GHz block  Grade          Derivative
============================================  =============  =============  =============
four-state reset check, RTL and netlist       pass           pass           pass
scan shift through nine chains                pass           pass (909 ps)  pass
SLVT share                                    13.7%          25.0%          6.9%
floorplan, spare and settings checks          8,129 pass     8,129 pass     8,264 pass
utilization at placement                      54.8%          54.7%          55.3%
skew and insertion delay at SS                39.0, 317.0    33.8, 318.0    32.1, 338.7
proof of the routed netlist against the RTL   equivalent     equivalent     equivalent
============================================  =============  =============  =============

The worst setup paths at SS are ``l2_probe_valid`` into the copy engine's probe register (1.0 GHz block),
``l2_fill_valid`` into the enable of the fill beat's clock gate (grade) and ``l2_wb_ready`` into the write-back
buffer's beat count (derivative), all east-edge inputs, as in release 1.5. The grade's margin on its path fell from
28.3 to 16.0 ps with the new draw of its layout. The bench, gate-level and mutation checks of every level ran the new
case, and the mutation check caught 30 of 30 of the whole draw and 18 of 20 of the control draw at each level, with
mutants 97 and 98 surviving.

The build folder held 15 GB at the end of ``make signoff``, the 1.0 GHz block's hand-off included, which ran beside
the grade's and the derivative's sign-off from 14:35 to 15:01 UTC. The machine's memory in use, sampled every 20 s,
peaked at 23.0 GB with that hand-off beside the sign-off, and at 19.3 GB before it started. No other work ran on
the machine during the sign-off.

Hand-off
--------

The 1.0 GHz block's views were made and checked in the same clone from 14:35 to 15:01 UTC, beside the grade's and
the derivative's sign-off, once its own sign-off had ended (``make handoff-views ir-map check-handoff``), and its 8
hand-off bad inputs failed as they must (``make check-handoff-bad``). After ``make check-bad-inputs``, in which all 16
own bad inputs failed as they must, one ``make handoff`` ran from 15:31 to 16:45 UTC and exited with status 0. It made
and checked the grade's views (abstract with 0 differences from the 1.0 GHz block's in 2,760 facts of outline and
pins, clock insertion table, IR maps 2.51% and 2.43% at 1.25 times) and the derivative's (IR maps 2.45% and 2.11%),
and checked the 1.0 GHz block's views once more. The routing trial of two blocks of each level's abstract passed with
no DRC violation and no open net. ``make check-handoff-grade-bad`` and ``make check-handoff-tall-bad`` then failed
all 10 and 8 of their cases as they must. The clock insertion of each level against release 1.1's layout is in the
Maluku-L1D Integration Notes, sections Clock balancing at the slot and Clock balancing at the tall slot.

The derivative's worst drop is no longer at a macro. It lies at a cell in the channel east of data way 2 at
(111.2, 206.0) um, the place of a clock buffer of the tree's second level, 1.96% on VDD at 78.7 mW (2.45% at 1.25
times), against 1.43% at a metadata macro in release 1.5. Only 14 of the 161,674 VDD terminals exceed 2% at 1.25
times, all at x = 110.6 to 112.4 um and y = 206.0 to 214.1 um, a clock buffer and repair buffers at the cell rows'
west end in that channel, between the VDD feed points of the bump plan.

What was not run or not checked
-------------------------------

- The power by mode (shift, capture, reset) of the three layouts was not measured.
- ``make mutant-proof-98`` was not run on the mended RTL.
- The new case runs stores of the head only, into two lines, and does not count refusals when stores merge into one
  store-queue entry. The workload's lost-cycle count credits three held slots to every store hit, where a store into
  an existing copy holds one; the workload runs no stores, so its figure is not affected.
- Every level's layout comes from one draw of the flow, and every figure that touches a macro rests on the kit's
  typical-only views.
