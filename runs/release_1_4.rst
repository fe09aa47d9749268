Release 1.4 runs
================

Release 1.4 adds the tall-slot derivative ``maluku_l1d_tall``: release 1.2's RTL and bench at 1.0 GHz, laid out for
a slot 1.2 times as tall as it is wide with its own outline, pins and masks. The 1.0 GHz block of release 1.2 and the
1.1 GHz grade of release 1.3 are built and signed off beside it. The derivative's floorplan is recorded in the record
of the tall-slot floorplan (runs f1 to f3), and its first sign-off is run d1.

Release run r25
---------------

Run r25 cloned commit 9606c49 into an empty folder with an empty build folder and ran one ``make signoff`` at
``THREADS=10 FLOW_CORES=8``, from 19:19 to 21:17 UTC (1 h 58 min), without a stop. It rebuilt release 1.1's layout
from synthesis, signed it off and ran its own checks, built and signed off the ECO of release 1.2, then the grade and
the derivative in their own folders, each with the proof of its routed netlist against release 1.2's RTL and its own
checks. Every level printed SIGNOFF PASS:

=====================  ===========  ==========  =========  ==========  ===========
Level                  Checks       Setup SS    Hold FF    Power       Record
=====================  ===========  ==========  =========  ==========  ===========
``maluku_l1d``         28 passed    +82.2 ps    +16.5 ps   77.8 mW     19 of 19
``maluku_l1d_eco1``    29 passed    +82.2 ps    +16.5 ps   77.8 mW     19 of 19
``maluku_l1d_1100``    29 passed    +8.6 ps     +16.1 ps   85.9 mW     19 of 19
``maluku_l1d_tall``    28 passed    +99.7 ps    +16.4 ps   78.4 mW     19 of 19
=====================  ===========  ==========  =========  ==========  ===========

The lock check is not applicable in a clone beside which no locked folder lies, as in runs s16 and r22. The
excerpt of the run is ``runs/signoff_r25.txt``.

Rebuilt files
~~~~~~~~~~~~~

=============================================================  ===============================================
File                                                           Compared with
=============================================================  ===============================================
``synth/maluku_l1d.synth.v``                                   run r22 (so s16): equal byte for byte
``flow/results/asap7/maluku_l1d/base/6_final.def``             run r22 (so s16): equal byte for byte
``flow/results/asap7/maluku_l1d/eco1/6_final.def``             run r22 (so s16): equal byte for byte
``grade1100/synth/maluku_l1d.synth.v``                         run r22 (so g1): equal byte for byte
``grade1100/flow/results/asap7/maluku_l1d/base/6_final.def``   run r22 (so g1): equal byte for byte
``tall/synth/maluku_l1d.synth.v``                              run d1: equal byte for byte
``tall/flow/results/asap7/maluku_l1d/base/6_final.def``        run d1: equal byte for byte
=============================================================  ===============================================

Every figure of the record check lies within 2% of ``runs/signoff.csv`` at every level, so the figures of the
README and of the release notes are those of runs s16, g1 and d1 and of this run alike.

Disk and memory
~~~~~~~~~~~~~~~

The build folder grew to 17.7 GB by the end of ``make signoff``. The memory of the run's processes was sampled every
15 s over the grade's and the derivative's part of the run (20:34 to 21:17 UTC) and peaked at 21.3 GB (the sum of
the processes' resident sets, which counts shared pages more than once), with 21.8 GB in use on the whole machine at
that moment. Before 20:34 the sampler summed one process group only, which misses the sign-off's tools, so the
figures of the base's and the ECO's part were not measured. A full ``make signoff`` therefore needs about 20 GB of
free disk and 24 GB of free memory.

Bad inputs
----------

``make check-bad-inputs`` ran in the same clone once the sign-off had ended: all 16 own bad inputs failed as they
must, among them the tag macro turned R90 and the broken tall floorplan. In a clone where sign-off had not run,
two of them (the clock tree and the clock insertion) fail for a missing layout instead of their own reason, since
they read the placed and final layouts, which they do not build.

Hand-off
--------

After the sign-off, one ``make handoff`` ran in the same clone from 21:17 to 23:47 UTC, at the release commit, and
exited with status 0. It made and
checked the views of release 1.1's layout (IR maps 1.82% and 1.75% at the workload's power, 2.27% and 2.19% at 1.25
times), of the ECO (masks and abstract as in run s16), of the grade (abstract equal to release 1.1's, clock insertion
as in run h1) and of the derivative, in that order, and at its end checked the views of release 1.1's layout once
more, since the base's own hand-off target is a prerequisite of ``make handoff`` as well. Beside it, in the same clone, ``make check-handoff-bad``,
``make check-handoff-eco1-bad`` and ``make check-handoff-grade-bad`` ran once each level's views stood, and 10, 10 and
12 hand-off bad inputs failed as they must. The derivative's views passed every check: the GDS equal to
the flow's, the abstract of 903 signal pins and 16 bumps, the routing trial of two blocks of its own abstract with no
violation and no open net, the models against flat timing, the hand-off SDC against its configuration at 1000 ps,
the clock insertion beside release 1.1's equal to run h2's (``core_clk`` mean +25.8 ps at SS) and the IR maps
(VDD 1.80%, VSS 2.38% at 1.25 times the workload), and ``make check-handoff-tall-bad`` failed all 10 bad inputs as
they must, the other grade's clock at 909 ps among them. The derivative's power by mode was not measured again in
this run; run h2 measured it on the same layout, equal byte for byte.

What was not run or not checked
-------------------------------

- The memory of the base's and the ECO's sign-off, as above. The hand-off's disk: the build folder held 20.2 GB at
  its end.
- The power by mode of the three other levels and of the derivative was not measured again in this run.
- Run d1 ran in the working checkout; its layout was rebuilt by r25 equal byte for byte.
- The derivative's layout comes from one draw of the flow, and every figure that touches a macro rests on the
  kit's typical-only views.
