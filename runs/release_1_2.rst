Release 1.2 runs
================

Release 1.2 is release 1.1 with one fix made in the metal layers alone: the version table's release now obeys
``SWEEP_EN`` (Maluku-L1D Design Review, point P3). The base's RTL, bench and scripts are unchanged, and ``make``
rebuilds release 1.1's database before the ECO stage rewires two spare cells in it.

The fault on release 1.1
------------------------

The new bench case ``sweep_hold_release`` was run first on the release 1.1 RTL, with the ECO's bench patch applied
and not its RTL patch (Verilator 5.046). Eight of the nine runs passed and ``+test=ahb`` failed with 146 errors. In
the first trial, IDs 0 to 19 were committed with ``SWEEP_EN`` at 0, one pass swept all of them, and ``SWEEP_EN`` was
cleared when ID 0 showed free::

    CASE ahb_sweep_disable pass
    ERROR 9932000: v15 released at the core_clk edge of cycle 9931, while SWEEP_EN is 0 at the core from the edge of cycle 9930
    ERROR 9933000: v16 released at the core_clk edge of cycle 9932, while SWEEP_EN is 0 at the core from the edge of cycle 9930
    ERROR 9934000: v17 released at the core_clk edge of cycle 9933, while SWEEP_EN is 0 at the core from the edge of cycle 9930
    ERROR 9935000: v18 released at the core_clk edge of cycle 9934, while SWEEP_EN is 0 at the core from the edge of cycle 9930
    ERROR 9936000: v19 released at the core_clk edge of cycle 9935, while SWEEP_EN is 0 at the core from the edge of cycle 9930
    ERROR 10731000: 5 IDs released after SWEEP_EN fell at the edge of cycle 9930
    sweep_hold_release: 20 IDs, 0 folds, SWEEP_EN falls 14 edges from the first release (fabric edge 0.12 after a core edge), 15 released up to it, 5 after it, first after SWEEP_EN is back at edge -1
    CASE sweep_hold_release FAIL
    146 errors
    BENCH FAIL

With both patches the nine runs pass, and the base bench, without either patch, passes unchanged with the figures of
release 1.1. The older case ``ahb_sweep_disable`` clears ``SWEEP_EN`` before any ID retires, so it passes on both.

The same work added ``overflow_report_youngest``, a kind 3 report across the wrap of the ID ring, in which the
youngest copy's owner has the lowest ID and a still younger version holds no copy in the set. Kind 3 reports were
already reached by three directed cases, but those masked the log's tag and always had the youngest version own
the youngest copy. The new case passes on release 1.1 and found no fault. Four mutants of the copy engine, each
tried once on the patched copy in ``+test=ahb`` alone, were all caught by it, two of them by no older case.

The ECO layout, run e1
----------------------

``make eco1`` reads release 1.1's final database, finds the ``SWEEP_EN`` register by its kept name and the inverted
release by walking forward from the 64 release-block registers, and checks the polarity of the walk from the Liberty
arcs. In a first trial without a repeater the register's QN reached 373 ps of slew at SS against the library's 320 ps,
so the fabric cluster's ``BUFx4`` repeats it. The edit, the incremental global route and the detailed route took 10 s,
with no overflow, no routing marker and no antenna violation, and the final report and GDS about 30 s more. The final
DEF is equal byte for byte in three builds: two development build folders written before the release, each from a
commit between 69a7674 and 79a3b7f (DEFs written at 02:40 and 02:46 UTC), and the clean clone of commit 2bd580a of run
s16. The ECO's report, which ``make signoff`` does not write, is equal in the two development builds.

=========================  =========  ===========================================================================
Net                        Length     Change
=========================  =========  ===========================================================================
``_007977_``               45.8 um    the ``SWEEP_EN`` register's QN, 28.9 um before, now also to the repeater
``eco1_sweep_en_n``        119.8 um   new, the repeater to the AO222's B1 and B2
``net9379``                10.4 um    the inverted release, 3.2 um before, now only to the AO222's A1 and A2
``eco1_release_n``         11.9 um    new, the AO222 to the six former loads
five tie nets              4 to 6 um  spare inputs taken off
``spare_fabric_tie_2``     5.2 um     rerouted with the same pins and length
=========================  =========  ===========================================================================

Timing on the extracted layout, one corner a session, in ps:

================================================  =============  =============  =============  =============
Through                                           SS setup       SS hold        FF setup       FF hold
================================================  =============  =============  =============  =============
release 1.1, the inverted release's driver        178.8          233.1          588.9          105.8
release 1.2, AO222 from the inverted release      103.9          298.5          546.0          136.7
release 1.2, AO222 from ``SWEEP_EN``              293.5          331.8          628.8          152.5
whole block, both layouts                         82.0           38.5           246.0          17.0
================================================  =============  =============  =============  =============

The release path lost 75 ps of setup at SS, because the AO222x2 drives the six loads of the former AND2x4, and keeps
more than the block's worst path. No slew, load or fanout limit is broken in either mode.

The candidate sign-off, run c16
-------------------------------

``signoff run signoff/maluku_l1d_eco1.toml --record`` at commit 4c276c4, on the layout of e1, passed 28 checks and failed one item of
``frozen``::

    FAIL  frozen       8 of 9 items passed, 246 s
            fail layer/M1: 9 changes: _007977_ (VIA12 new at 94.851 3.357), eco1_release_n (VIA12 new at 10.071 41.931), ...

The M1 mask itself is unchanged: an XOR of the two GDS files over every layer finds no difference on M1, since each
new V1 via lands inside a pin shape. Sign-off counts a via as part of both layers that it joins, so M1 cannot be
kept while the router reaches a spare's pin. M1 left the kept layers, and ``--only frozen,goals`` then passed
``frozen`` with 0 cells added, removed, resized or moved and 10 nets rerouted against the bound of 12. Run c16
wrote the ECO's figures into the record file. The ECO's own checks passed on the same layout: floorplan and
settings with the two spares in use, scan shift of nine chains, the reset X-check of the routed netlist, SLVT 5.7%,
skew 46.6 ps and insertion delay 316.7 ps.

The release run, s16
--------------------

Run s16 is ``make signoff`` and ``make handoff`` from a clean clone of commit 2bd580a with an empty build folder,
at eight threads. ``make signoff`` started at 03:39 UTC and ended at 04:48 with exit 0: the flow rebuilt release
1.1's layout from synthesis, and its sign-off printed SIGNOFF PASS with the figures of release 1.1 (record 19 of
19). ``make eco1`` then rebuilt the ECO's layout, whose DEF equals that of run e1, and the ECO's sign-off printed
SIGNOFF PASS with 29 checks, ``frozen`` among them (the excerpt is in ``signoff_s16.txt``). The team's equivalence
tool proved the ECO's routed netlist equal to the patched RTL, and the five own checks passed on the ECO's layout,
the floorplan check with the two spares listed as used and the other 782 tied and open.

================================  ==================  ==================
Sign-off figure                   Release 1.1 (s14)   Release 1.2 (s16)
================================  ==================  ==================
setup, func, SS                   +82.2 ps            +82.2 ps
setup, shift, SS                  +582.9 ps           +583.0 ps
hold, SS and FF                   +37.8 and +16.5 ps  +37.8 and +16.5 ps
power, workload, TT               77.78 mW            77.78 mW
drop, VDD and VSS                 1.82% and 1.75%     1.82% and 1.75%
clock slew at registers, TT       42.1 ps             42.1 ps
port register skew                18.4 ps             18.4 ps
skew and insertion, own check     46.6 and 316.7 ps   46.6 and 316.7 ps
wire length                       719,941 um          720,094 um
synthesized cells                 45,443              45,765 (patched RTL)
================================  ==================  ==================

No figure moved by more than a tenth of its margin. The ECO's synthesis of the patched RTL has 322 more cells
than the base's, since synthesis restructures the whole design for any change; it serves only as the reference of
``equiv``, and the layout keeps release 1.1's cells.

``make handoff`` wrote and checked the views of both layouts. For the ECO the mask list gives 12 changed layers,
all within M2 to M7 and V1 to V6::

    mask diff: 45 layers compared, 12 changed: M2 (20/0), 0.2633 um2; V1 (21/0), 0.0178 um2; V2 (25/0), 0.0311 um2;
    M3 (30/0), 0.5230 um2; V3 (35/0), 0.0156 um2; M4 (40/0), 0.6202 um2; V4 (45/0), 0.0081 um2; M5 (50/0),
    1.1603 um2; V5 (55/0), 0.0061 um2; M6 (60/0), 2.6122 um2; V6 (65/0), 0.0102 um2; M7 (70/0), 1.1944 um2
    lef compare: 2760 facts of the reference, 0 differences, 0 explained

The abstract equals release 1.1's, the routing trial of two blocks passed on it, and the spare list marks
``spare_fabric_buf4_1`` and ``spare_version_ao222_1`` as in use. The parasitics leave 757 drivers unannotated, two
fewer than release 1.1, since the two spares now drive loads.

``make check-handoff-bad check-handoff-eco1-bad`` then ran the nine bad inputs of the hand-off on the views of
each layout, the new cases of the mask list (a cell moved by a site, which changes base layers) and of the abstract
comparison (a pin moved to another layer, without a reason) among them, and all 18 failed as they must.
``make check-bad-inputs`` ran the 13 bad inputs of the own checks, the new case of the spares in use among them::

    bad-spares-used: fails as it must (exit 1): FAIL: input spare_version_buf4_1/A of a used spare is still on tie net spare_version_tie_1
    check-bad-inputs: 13 cases, 0 not rejected as they must be

The run ended at 06:10 UTC. A clean clone of 2bd580a also passed the landing checks (``.ci/run`` with an empty
HOME) in 790 s.

Not run for release 1.2: ``make power-modes``, and the bench of the patched copy at six and eight line buffers.
Later commits change documents, and the name by which ``make signoff`` calls the ECO's proof.
