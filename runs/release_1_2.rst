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
release by walking forward from the 64 release-block registers, and checks the polarity of the walk from the
Liberty arcs. In a first trial without a repeater the register's QN reached 373 ps of slew at SS against the
library's 320 ps, so the fabric cluster's ``BUFx4`` repeats it. The edit, the incremental global route and the
detailed route took 10 s, with no overflow, no routing marker and no antenna violation, and the final report and
GDS about 30 s more. The DEF and the ECO's report are the same in the ECO engineer's build and in the project's.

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
