Report check and the registered squash
======================================

The bench case ``o2_miss_check_replay`` sweeps a commit and a squash of the version that a miss reports (kind 2)
across the cycles before the report's pulse. The commit sweep passed. The squash sweep showed that a miss still
reported the version, and sent its request to L2, when the squash was presented one to three cycles before the
pulse:

.. code-block:: text

   o2_miss_check_replay: squash 1, command to the reader 1 cycles after the miss, request 1, report 1 at 4, commit in the pulse cycle 0
   o2_miss_check_replay: squash 1, command to the reader 2 cycles after the miss, request 1, report 1 at 4, commit in the pulse cycle 0
   ERROR 22793000: squash of the reader 3 cycles before the pulse did not fail the check

The Maluku-L1D Specification, section Violations, has the check see the table, the registered commands and the
commit port. The RTL checked the table, the registered commit and the commit port, but not the registered squash,
both at a miss (S2 and S3) and at the copy engine's decision. The report is harmless, because the core ignores a
report of a version that it has already squashed, but it broke the interface's outcome for such a squash.

Fix
---

The version table now gives the IDs that the registered squash takes, and the checks of S2, S3 and the engine's
decision treat them as not open, so the miss replays or the job looks again (RTL commit 0ffe1cc, the only change
since the freeze). A squash presented in the decision's last cycle, S3 for a miss, is not registered in time. The
specification and the interface now say that it leaves the report, which the core ignores. The bench expects no
report for a squash two or more cycles before the pulse and the report otherwise, and every bench run fails a report
of a version whose squash came two or more cycles before its pulse. Built against the RTL before the fix, the
directed run fails:

.. code-block:: text

   ERROR 22800000: squash of the reader 3 cycles before the pulse did not fail the check
   ERROR 24437000: squash of the reader 2 cycles before the pulse did not fail the check
   ERROR 31034000: squash 1: no miss replayed

The bench's global check, which fails any report of a version whose squash came two or more cycles before the
pulse, was built with the present bench against the RTL before the fix (commit d02b226) and fails in the directed
run, ahead of the case's own expectations:

.. code-block:: text

   ERROR 22096000: report of v47 at cycle 22096, squashed at cycle 22093
   ERROR 23740000: report of v51 at cycle 23740, squashed at cycle 23738

With the fix, every bench run passes at four, six and eight line buffers.

Port buffer after the new netlist
---------------------------------

The first layout of the changed netlist failed one sign-off item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 221 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: l2_probe_valid

Timing-driven global placement had put a repair buffer behind ``l2_probe_valid``, so the flow's port buffering
left the port alone, and setup repair after placement then took that buffer out. The layout flow now gives every
input port whose net reaches a cell other than a buffer or an inverter a new buffer at its pin, after the repairs
of placement and of the clock tree. On the next layout it buffered ``l2_probe_valid`` and ``scan_mode`` after
placement and nothing after the tree, and ``--only slack,electrical,clocks`` of the sign-off command passed.

=====================================  ===============  ===============  ===============
Figure                                  s8 layout         changed RTL       with port buffers
=====================================  ===============  ===============  ===============
setup at SS (ps)                        +41.3 (s8)       +39.0            +45.3
hold at FF (ps)                         +13.5 (s8)       +16.8            +16.8
skew and insertion at SS (ps)           31.9, 309.8      49.0, 319.7      38.1, 318.5
placed standard cells                   54,348           53,718           53,931
=====================================  ===============  ===============  ===============

The s8 column gives the sign-off figures of that run. The other columns give the router's timing after the ECO
and the project's clock tree check, with the sign-off command's items only as stated above. The whole sign-off of the changed design is run s9, recorded
in Release runs.

Reach of the check in the random runs
-------------------------------------

The bench's global check that no report names a version squashed two or more cycles before its pulse was reached by
few reports in the random runs of release 1.0. Every run now prints how many reports the check examined
(``FIGURE report_checks``) and how many of them named a version squashed at most four cycles before the pulse
(``FIGURE report_checks_near_squash``). The random runs aim invalidating probes at lines that a live speculative
version has read, and squash the oldest speculative version 6 to 8 cycles after such a probe's handshake. Seed 1 also
runs as before, without the aim (``+test=random +seed=1 +plain``), because the aimed seed 1 no longer caught
mutant 20 of the sign-off command's draw, which only that run caught.

Reports examined and reports near a squash, at four line buffers, before and after the change:

=======================  ===============  ===============
Run                      Before           After
=======================  ===============  ===============
random, seed 1           0 and 0          54 and 9
random, seed 2           33 and 1         46 and 4
random, seed 3           13 and 0         45 and 7
random, seed 1, plain    (new run)        0 and 0
directed                 15 and 2         15 and 2
probes                   276 and 1        276 and 1
resets                   10 and 0         10 and 0
ahb                      15 and 0         15 and 0
workload                 0 and 0          0 and 0
=======================  ===============  ===============

The resets run's figure includes 8 reports of the case ``log_push_at_fabric_release``. At six and eight line buffers
the three aimed runs give 47 and 8, 43 and 4, 72 and 18, and 50 and 4, 44 and 4, 59 and 13. Over seeds 1 to 9 the
aimed runs give 3 to 9 reports near a squash each.

On a copy of the RTL from before commit 0ffe1cc, with the probe-ready fix patched in, the three aimed random runs
now fail on this check (5, 3 and 7 errors, such as ``report of v56 at cycle 3108, squashed at cycle 3106``), as does
the directed run (2 errors), and no other run fails.

The aim is coarse. With the engine busy, a probe's report comes 8 to about 80 cycles after the handshake, so many
aimed squashes land before the pulse and suppress the report, which then does not count. Only kind 1 reports are
aimed at. Kind 2 reports are reached by the directed case ``o2_miss_check_replay``, and kind 3 reports by no aimed
case. The aimed runs have since gained phases that reach kinds 2 and 3, with squashes near the kind 2 reports of
misses (Violation report kinds in the random runs).
