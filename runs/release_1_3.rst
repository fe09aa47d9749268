Release 1.3 runs
================

Release 1.3 adds the 1.1 GHz grade ``maluku_l1d_1100``: release 1.2's RTL and bench, laid out for ``core_clk`` at
909 ps with release 1.1's floorplan, outline and pins and its own masks. The 1.0 GHz block of release 1.2 is built
and signed off beside it. The closure of the grade is recorded in the record of the grade's closure (runs t1 to t4
and g1).

Release run r22
---------------

Run r22 cloned commit 6b946eb into an empty folder with an empty build folder and ran ``make signoff`` at
``THREADS=8 FLOW_CORES=8``. It rebuilt release 1.1's layout from synthesis, signed it off and ran its own checks, and
built the ECO of release 1.2 on it. The sign-off of the ECO then stopped when the machine's disk filled (the
simulator could not write its compiled headers, and sign-off itself reported ``No space left on device``), which
was a fault of the machine and not of the design. Once old build folders of earlier runs had been removed,
``make signoff-eco1 signoff-grade`` ran in the same clone, unchanged, and finished the two remaining levels.

Every level printed SIGNOFF PASS: release 1.1's layout (28 checks), the ECO of release 1.2 (29 checks, its
``[frozen]`` table and goals among them) and the grade (29 checks, its ``[frozen]`` table on release 1.1's pins, pin
order and outline among them). The proofs of the ECO's and of the grade's routed netlists against release 1.2's RTL
ended equivalent, and every own check passed on all three layouts. The excerpt of the run is ``runs/signoff_r22.txt``.

Rebuilt files
~~~~~~~~~~~~~

=============================================================  ===============================================
File                                                           Compared with
=============================================================  ===============================================
``synth/maluku_l1d.synth.v``                                   run s16: equal byte for byte
``flow/results/asap7/maluku_l1d/base/6_final.def``             run s16: equal byte for byte
``flow/results/asap7/maluku_l1d/eco1/6_final.def``             run s16: equal byte for byte
``grade1100/synth/maluku_l1d.synth.v``                         run g1: equal byte for byte
``grade1100/flow/results/asap7/maluku_l1d/base/6_final.def``   run g1: equal byte for byte
=============================================================  ===============================================

Every figure of sign-off equals run s16's for the base and the ECO, and run g1's for the grade, except the time of
the RTL simulation and the most reports of squashed versions near a squash in one bench run (11, from 9 in s16,
as in run s19), which come from the bench. The grade's figures are therefore those of the record of the grade's
closure.

============================================  ==================  ==================  ==================
Figure                                        base (1.1's)        ECO (1.2)           grade (1.3)
============================================  ==================  ==================  ==================
setup at SS, functional mode                  +82.2 ps            +82.2 ps            +8.6 ps
setup at SS, shift mode                       +582.9 ps           +583.0 ps           +488.1 ps
hold at SS, FF (both modes)                   +37.8, +16.5 ps     +37.8, +16.5 ps     +31.8, +16.1 ps
drop VDD, VSS at workload power               1.82%, 1.75%        1.82%, 1.75%        2.00%, 1.94%
port registers' skew at SS                    18.4 ps             18.4 ps             29.0 ps
core clock skew, insertion (own script)       46.6, 316.7 ps      46.6, 316.7 ps      52.0, 335.2 ps
SLVT share (own script)                       5.7%                5.7%                20.5%
placed cells                                  55,522              55,522              55,111
============================================  ==================  ==================  ==================

Hand-off and bad inputs
-----------------------

In the same clone, ``make handoff-views check-handoff ir-map handoff-eco1`` made and checked the views of release
1.1's layout and of the ECO, and ``make handoff-grade`` those of the grade, beside it. Every view and check passed on
all three layouts. The hand-off SDCs were checked against their configurations, the grade's with ``core_clk`` at
909 ps::

    check-handoff: func.ss.handoff clocks against signoff/maluku_l1d_1100.toml in func: core_clk 909.000 ps (limit 909), ...
    lef compare: 2760 facts of the reference, 0 differences, 0 explained
    clock insertion table: core_clk ss: mean 274.8 ps in release_1.1, 289.0 ps in grade_1100, change +14.2 ps
    ir map: VDD run grade1100/signoff/full: worst 14.01 mV (2.00%) at 85.9 mW, 17.51 mV (2.50%) at 1.25 x, at g_way[7].u_data.u_macro (210.448, 140.568)
    ir map: VSS run grade1100/signoff/full: worst 13.57 mV (1.94%) at 85.9 mW, 16.96 mV (2.42%) at 1.25 x, at g_meta[2].u_meta.u_macro (137.378, 33.696)

The grade's abstract is equal to release 1.1's, and its insertion delay, IR maps and views equal those of run h1 on
the same layout. On release 1.1's layout the IR maps gave run s16's 1.82% and 1.75% (2.27% and 2.19% at 1.25
times), the ECO's masks V1 to V6 and M2 to M7 changed as in s16, and the routing trial of the abstract was clean.

``make check-handoff-bad check-handoff-eco1-bad`` rejected all 20 cases of the two 1.0 GHz layouts, where the case of
the other grade's clock writes 909 ps, and ``make check-handoff-grade-bad`` all 12 cases of the grade, where it
writes 1000 ps::

    check-handoff-bad-sdc-grade: fails as it must (exit 2): check-handoff: FAIL: core_clk in func has a period of 1000.000 ps, where signoff/maluku_l1d_1100.toml gives 909 ps
    check-handoff-bad-sdc-grade: fails as it must (exit 2): check-handoff: FAIL: core_clk in func has a period of 909.000 ps, where signoff/maluku_l1d.toml gives 1000 ps

``make check-bad-inputs`` rejected all 14 of the project's own bad inputs, the new ``bad-settings-grade`` (a grade's
settings that include the base's and set M8 as the top routing layer) among them.

``make grade-power-modes`` then gave the grade's power at TT on its hand-off netlist and parasitics, equal to run
p22's, with every pin annotated. Release 1.1's figures are those of run p14.

======================  ===================  ============================
Mode                    Grade (r22)          Release 1.1 (p14)
======================  ===================  ============================
shift                   8.805 mW             8.599 mW
capture cycle           2.955 mW             3.864 mW
reset                   8.522 mW             7.520 mW
======================  ===================  ============================

In shift the standard cells draw 5.034 mW and the macros 3.771 mW (an estimate from typical-only views), within
a bound of 14.315 mW with an access in every cycle. The reset window runs 2,500 core cycles of 909 ps, the fewest that end on a ``fabric_clk`` edge.

Not run or open
---------------

* The release run was not one uninterrupted ``make signoff``: the disk filled during the ECO's sign-off, and the
  ECO and the grade were signed off by a second make call in the same clone. The base's part had finished, and the
  rebuilt files of every level equal those of earlier runs.
* The hand-off steps ran as three make calls side by side in the release clone, not as one ``make handoff``.
* ``make power-modes`` was not run on release 1.2's layout, as in release 1.2.
* The grade's setup margin of 8.6 ps at SS rests on one draw of the flow and on typical-only macro views
  (Maluku-L1D Design Review, point G6).
