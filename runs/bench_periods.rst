Testbench at any core clock period (run b19)
============================================

A faster grade of the block runs ``core_clk`` at 0.909 ns, with ``fabric_clk`` kept at 2.5 ns. Sign-off runs the
bench with ``+period_ns`` set to the first clock's period of ``design.json``. Release 1.2's testbench served
1.0 ns only. Run b19 is ``make bench-periods`` at commit 766937e, from a clean checkout: every run at 0.8, 0.909,
1.0 and 1.25 ns, on the RTL and on the ECO's patched copy at four, six and eight line buffers. That commit also holds
the random runs that reach every report kind (Violation report kinds in the random runs).

Faults
------

The bench derived the fabric clock from the core clock as 2.5 core periods, so at 0.909 ns it ran at 2.27 ns. It
drove each clock in half periods, which the time step of 1 ps rounds, so 0.909 ns was simulated as 0.910 ns. The
ECO's bench patch turned the time of a ``CONFIG`` write into a cycle number as a multiple of the nominal period,
which drifted by a cycle every 0.83 us against the simulated clock. Its aimed sweep hold trials then landed 12 to
25 edges early, and ``sweep_hold_release`` failed for the bench's own reason. The resets lasted 40
core cycles, 36.4 ns at 0.909 ns, below the specification's minimum of 32 ``core_clk`` and 16 ``fabric_clk``
cycles (40 ns). The X-check bench fixed 1.0 ns and 40 ns in the same way. Windows and waits for the crossings were
counted in core cycles, which hold only near the functional ratio.

Each fault on release 1.2 (commit a98a367) at 0.909 ns:

.. code-block:: text

   sign-off, bench, with design.json at 0.909 ns:
     fail clock/fabric_clk: period_ns is 2.5; the runs applied 2.272 ns
   +test=ahb with the ECO's patches:
     ERROR 11267000: bench: CONFIG write ended at 11263776, not at 11261542
     sweep_hold_release: 20 IDs, 0 folds, SWEEP_EN falls -12 edges from the first release (fabric edge 0.80 after a core edge), 0 released up to it, 0 after it, first after SWEEP_EN is back at edge 10
     ERROR 23726000: no trial held a swept run before its first release
     ERROR 23726000: no trial cleared SWEEP_EN at the edge of a run's first release
     CASE sweep_hold_release FAIL

Release 1.2's bench has no check of the reset length. The check added at commit 1ac9ace, on the bench whose fabric
clock already runs at 2.5 ns, fails every run at 0.909 ns:

.. code-block:: text

   ERROR 39000: core_rst_n held low for 39.087 ns, under the minimum of 40.000 ns
   ERROR 40000: fabric_rst_n held low for 39.632 ns, under the minimum of 40.000 ns
   ERROR 683000: core_rst_n held low for 36.360 ns, under the minimum of 40.000 ns
   ERROR 1558000: fabric_rst_n held low for 36.360 ns, under the minimum of 40.000 ns

Fix
---

Each clock runs from its own period in whole picoseconds, the fabric clock at 2.5 ns (``+fabric_period_ns``
changes it) with its first rising edge at 1.62 ns as before, and every rising ``core_clk`` edge is recorded. Cycle
numbers in the ECO's bench are counted on the recorded edges, and on the clock's schedule past the last one. Every
reset is held for 32 ``core_clk`` or 16 ``fabric_clk`` cycles, whichever is longer, a check fails any shorter one,
and each run prints the minimum with the shortest and longest pulse. A reset edge within 10 ps of a rising edge of
either clock is moved past it, because the clocks drift against each other at 0.909 ns. The trials of a reset in
each cycle of a transfer span 6.4, 4.9 and 4.8 fabric cycles in steps of the core period, and waits before a
fabric-side check count fabric cycles as well as core cycles. At 1.0 ns every run of the RTL's bench gives the same
cases and counts as release 1.2, and the workload takes 6,305 cycles with 0 lost cycles and a hit latency of 4.

The ECO's aimed trials place the clearing write exactly by choosing the enabling edge and a delay of the pass by up
to three cycles. Requests of a younger version on the port make that delay, since the sweeper starts a job only in
a cycle without a request. At 1.25 ns every fabric edge falls at 0.80 of the core cycle, so the bench moves the
fabric clock half a core period later, a picosecond per period, to reach the hold from the other half. Sign-off
still reads 2.5 ns for that run. Two trials are new. In the first, a ``CONFIG`` write ends on a fabric edge that
falls on a core edge, which the interface does not count. In the second, a fabric reset comes while ``SWEEP_EN``
and ``LOG_STORES`` are 0 and swept IDs are held, with a store over a younger read taken in the first cycle after
the reset.

A period that the bench cannot serve fails at once with the reason: a period that is not a whole number of
picoseconds, ``+period_ns`` of 0 or less, or a fabric period outside 1.5 to 10 core periods (1.5 to 5 on the ECO's
copy, whose follow trials clear ``SWEEP_EN`` within a run of 20 releases). Below 1.5 the fabric side of the log
release trials can leave reset before the second core edge after the release, as seen at 2.0 ns.

Results
-------

Every run passes, 144 of 144. The seconds are the wall-clock time of the nine runs of a set with four runs at a
time, built by ``make bench-periods`` (``verilator --binary --timing``). The same matrix at commit ea0828c, before
the random runs changed, also passed 144 of 144, in 6.4 to 8.0 s a set.

==========  ===========  =========  ==========  ==========  ==========
Period      Runs passed  RTL (s)    ECO 4 (s)   ECO 6 (s)   ECO 8 (s)
==========  ===========  =========  ==========  ==========  ==========
0.8 ns      36 of 36     8.1        8.2         7.8         7.1
0.909 ns    36 of 36     7.0        6.9         7.7         7.1
1.0 ns      36 of 36     7.1        7.1         7.7         6.7
1.25 ns     36 of 36     6.7        7.4         8.0         7.7
==========  ===========  =========  ==========  ==========  ==========

``signoff run --only design,bench`` passes on the RTL and on the ECO's copy at 1.0 ns, and on copies whose
``design.json`` states 0.909 ns. Its bench item reads the periods that the runs applied. The 1.0 ns rows come from
run s19 and the 0.909 ns rows from copies of commit 766937e. At commit ea0828c the ECO's copy also passed with
``design.json`` at 1.25 ns (5.6 s). The simulation time varies by a few seconds between repeated runs of the same
bench (6.3 and 8.6 s for the ECO's copy at 1.0 ns at commit ea0828c).

=============  ================  ==============  ================
Bench          core_clk applied  fabric_clk      Simulation (s)
=============  ================  ==============  ================
RTL, 1.0       1.0 ns            2.5 ns          6.2
ECO, 1.0       1.0 ns            2.5 ns          7.4
RTL, 0.909     0.909 ns          2.5 ns          8.1
ECO, 0.909     0.909 ns          2.5 ns          7.1
=============  ================  ==============  ================

Coverage and mutants were run again with ``--record`` on both configurations at commit 766937e, which holds this
bench together with the random runs that reach every report kind (Violation report kinds in the random runs). Each
gives 100% of 1,574 lines and 530 branches, 30 of 30 mutants and 18 of 20 control mutants, with 97 and 98 surviving
as in release 1.2, and the recorded bench figures are unchanged. Against run s16, no mutant changed between caught
and surviving. On the RTL, mutants 8, 27, 93 and 107 now fail a run where they hung, and for 24 other caught mutants
sign-off names another run than before, mostly ``+test=resets``, whose resets now take the minimum length from both
periods. On the ECO's copy, mutants 2, 27, 99 and 109 now fail a run where they hung, 107 hangs where it failed, and 30 and 106 are caught by another run.
A mutant that hangs a run counts as caught.

Lines from the logs of commit ea0828c at 0.909 ns, and at 1.0 and 1.25 ns where the line belongs to that period:

.. code-block:: text

   reset lengths: at least 40.000 ns (32 core_clk cycles 29.088 ns, 16 fabric_clk cycles 40.000 ns); core_rst_n 37 times, 40.000 to 42.727 ns; fabric_rst_n 30 times, 40.000 to 50.904 ns; 2 reset edges moved off a clock edge
   config_edge_coincident: CONFIG write ended at 33801.620 ns on the rising core_clk edge of cycle 37186, SWEEP_EN taken at the edge of cycle 37189, 11 IDs released up to it and none after
   config_edge_coincident: not made, since core_clk at 1.000 ns and fabric_clk at 2.500 ns never share a rising edge: from first rising edges at 0.500 and 1.620 ns, their edges repeat every 5.000 ns without one
   sweep_hold_fabric_reset: 10 of 20 IDs held, SWEEP_EN back at the core_clk edge of cycle 39969, the first after fabric_rst_n fell, held IDs released from cycle 39970; store taken at cycle 40020, the first after fabric_rst_n rose, answered hit 1 violation 1, logged 1
   sweep_hold_release: fabric_clk moved 0.625 ns later against core_clk, in 625 periods of 2.501 ns

The coinciding write is made at 0.909 ns only. At 0.8, 1.0 and 1.25 ns the two clocks never share a rising edge,
and the log says so. Built on the release 1.1 RTL, both ``sweep_hold_release`` and ``sweep_hold_fabric_reset``
fail, with releases while ``SWEEP_EN`` is 0.

The reset X-check bench passes at 0.8, 0.909, 1.0 and 1.25 ns in Verilator and in the team's simulator, with
``+period_ns`` given by hand. It fails on a period of 0, and its bad input still fails.

Not checked
-----------

- No reset was seen to meet a core edge at 0.909 ns. On release 1.2 with the fabric clock at 2.5 ns, the resets of
  the waiting-write trials slid 20 ps per trial and the closest came 11 ps after a core edge. With exact clocks and
  the clearance removed, no reset fell on an edge at 0.901 to 0.917 ns. The clearance moved 2 edges at 0.909 ns
  and 3 at 1.25 ns in the resets run.
- The netlist X-check was not run, since this build has no synthesized netlist.
- The make rules of the X-check do not pass ``+period_ns`` yet, so ``make reset-xcheck`` runs at 1.0 ns.
- At 1.0 ns the ECO's ``+test=ahb`` run differs from release 1.2's, since its aimed trials now choose their edges
  and the delay of the pass.
- The bench still shows a ``CONFIG`` write taken at the third edge only, since simulation has no metastability.
