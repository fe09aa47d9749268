Power of the shift mode and of the block held in reset
======================================================

The sign-off power comes from the bench's workload in the functional mode. This record adds the power of two
other modes on the layout of run s10, at TT: scan shift, and the block held in reset with its clocks running. Both
come from ``make power-modes``, which simulates the final netlist in the mode, dumps a window of it and has the
timer compute the power of the standard cells from that dump. The memory macros are estimated from their enables.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Part (mW)
     - Shift
     - Reset
   * - standard cells
     - 4.754
     - 7.479
   * - of which clock tree and clock gates
     - 0.597
     - 2.488
   * - of which registers
     - 2.026
     - 4.919
   * - of which other logic
     - 2.131
     - 0.071
   * - leakage, contained in the rows above
     - 0.059
     - 0.080
   * - memory macros, estimate from their enables
     - 3.440
     - 0.000
   * - memory macros, bound with an access in every cycle
     - 9.274
     -
   * - whole block, estimate
     - 8.19
     - 7.48
   * - whole block, bound
     - 14.03
     -

The rows of the standard cells are the groups of ``report_power`` (Clock, Sequential, Combinational), which
counts clock gates into the clock network. Every one of the 241,007 pins of the layout was annotated by the dump in
both modes, and the analysis stops when fewer than 99% are.

Modes
-----

==========================  ==============  ==============  ==============  ==============
Macro                       Workload        Shift           Estimate        Bound
                            (per cycle)     (per cycle)     (mW)            (mW)
==========================  ==============  ==============  ==============  ==============
data, ways 0 to 7           0.645 to 0.685  0.30 to 0.36    0.28 to 0.32    0.88 to 0.93
tag                         0.826           0.49            0.297           0.606
metadata, each of four      1.651           1.000           0.182           0.363
==========================  ==============  ==============  ==============  ==============

The bound takes an access in every cycle (two for a register file), which a different chain content could
approach. In reset the lookup pipeline's valid flags are held cleared, so every enable of every macro stayed at 0
through the 200 cycles, while the macros' clock pins toggled at 1.0 GHz. The estimate then gives no macro power,
since the workload figures carry no part for an idle macro's clock input or leakage.

Run
---

The scripts of commit 9b2f157 were run on the layout of run s10, with the simulator on two threads and the timer on
four. ``S10`` stands for the build folder of run s10, which was read and not written::

    make power-modes BUILD=<own build folder> FLOW_RESULTS=$S10/flow/results/asap7/maluku_l1d/base \
        POWER_NETLIST=$S10/handoff/maluku_l1d.v POWER_SPEF=$S10/handoff/maluku_l1d.tt.spef \
        POWER_VIEWS="$S10/views/fakeram7_64x256.lib $S10/views/fakeram_256x128.lib $S10/views/fakeregfile_64x64.lib"

In a checkout whose build folder holds the final layout and the hand-off views, ``make power-modes`` alone reads the
same files. It took 6 minutes:

=====================================  ========
Step                                   Time (s)
=====================================  ========
workload on the RTL                    3
chain trace of the netlist             3
shift simulation                       65
shift power in the timer               137
reset simulation                       4
reset power in the timer               143
=====================================  ========

Lines of the run::

    power modes: shift: 241007 of 241007 pins annotated by the dump (100.00%)
    power modes: shift: standard cells 4.754 mW: clock 0.597, registers 2.026, combinational 2.131, leakage 0.0592 (contained)
    power modes: shift: macros 3.440 mW (at most 9.274 mW), block 8.193 mW (at most 14.028 mW)
    power modes: reset: 241007 of 241007 pins annotated by the dump (100.00%)
    power modes: reset: standard cells 7.479 mW: clock 2.488, registers 4.919, combinational 0.071, leakage 0.0799 (contained)
    power modes: reset: macros 0.000 mW, block 7.479 mW

A dump of another design (``tests/cases/power_modes_foreign.vcd``) must stop the analysis. It is the case
``bad-power-modes`` of ``make check-bad-inputs``, and it failed as it must in 49 s::

    bad-power-modes: fails as it must (exit 2): power modes: shift: FAIL: the dump annotates 0.00% of the pins, under 99%

The figures step was also seen to fail on an empty power report and on the shift dump cut off at 50 MB, whose last
time falls short of the window. It also refuses macro views that carry power of their own.

Limits
------

* The simulation has no cell delays, so glitch power is not counted, as in the workload's figure.
* The macro figures are estimates scaled from the workload's, and the power of an idle macro (its clock input
  and leakage) is not known, so the reset figure lacks it.
* The shift window is one chain content from one LFSR seed. The macro enables vary with the content, which the
  bound covers.
* Only TT was analysed. The capture cycle was added after these runs (section Capture cycle).

In the release run s12
----------------------

``make power-modes`` alone, in the clean clone of commit a0dfd52 after its ``make signoff`` and ``make handoff``
(run p12, 9 minutes on the machine of that run), gave the figures above on the layout of run s12, which equals that
of run s10::

    power modes: shift: standard cells 4.754 mW: clock 0.597, registers 2.026, combinational 2.131, leakage 0.0592 (contained)
    power modes: shift: macros 3.440 mW (at most 9.274 mW), block 8.193 mW (at most 14.028 mW)
    power modes: reset: standard cells 7.479 mW: clock 2.488, registers 4.919, combinational 0.071, leakage 0.0799 (contained)
    power modes: reset: macros 0.000 mW, block 7.479 mW

Capture cycle
-------------

A scan test loads each pattern in about 1,104 shift cycles and captures it in one cycle with ``scan_en`` at 0,
both at the shift frequency. ``make power-modes`` now also analyses that capture cycle (mode ``capture``). The
simulation shifts the chains full from the same LFSR data as in shift, then opens a window of one 10 ns cycle on a
falling edge. Within it ``scan_en`` falls 2.5 ns before the rising edge and rises 2.5 ns after it, so the window
holds both of its transitions and the one capture edge. The timer reads the shift constraints with the case
analysis on ``scan_en`` lifted, since a port held constant would count no activity.

The scripts of this change were run on the layout of run s12, from the build folder of the release run, which was
read and not written (run p13, 14 minutes). The shift and reset figures equal those above:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part (mW)
     - Shift
     - Capture cycle
     - Reset
   * - standard cells
     - 4.754
     - 4.008
     - 7.479
   * - of which clock tree and clock gates
     - 0.597
     - 0.281
     - 2.488
   * - of which registers
     - 2.026
     - 1.635
     - 4.919
   * - of which other logic
     - 2.131
     - 2.092
     - 0.071
   * - leakage, contained in the rows above
     - 0.059
     - 0.070
     - 0.080
   * - memory macros, estimate from their enables
     - 3.440
     - 2.059
     - 0.000
   * - memory macros, bound with an access in every cycle
     - 9.274
     - 9.274
     -
   * - whole block, estimate
     - 8.19
     - 6.07
     - 7.48
   * - whole block, bound
     - 14.03
     - 13.28
     -

The capture cycle takes less than a shift cycle. The clock gates take ``scan_en`` as their test enable, so in shift
all 20 of them are open, and in the capture cycle only one was, since the other enables come from the functional
logic of the shifted state. Registers behind a closed gate get no clock edge, and the clock and register power
fall by about half and a fifth. The average power of a scan test is therefore the shift figure, and the capture
cycle, averaged over its 10 ns, stays below it. The macro estimate rests on one cycle, in which the four metadata macros were read and written and the
tag macro read, so the bound is the safer figure.

Lines of the run::

    power modes: capture: case analysis lifted from scan_en
    power modes: capture: 241007 of 241007 pins annotated by the dump (100.00%)
    power modes: capture: standard cells 4.008 mW: clock 0.281, registers 1.635, combinational 2.092, leakage 0.0699 (contained)
    power modes: capture: macros 2.059 mW (at most 9.274 mW), block 6.067 mW (at most 13.282 mW)

The capture mode's own steps were seen to fail once each. A window of two cycles stops the simulation at time 0,
and a port that the design lacks stops the timer::

    FATAL: scripts/power_modes_tb.sv:119: a capture window holds one cycle, not 2
    Error: power_modes.tcl, 40 power modes: capture: the ports scan_enable are not all in the design

Not analysed: other patterns than the one LFSR content, a capture with the clock gates forced open, and capture at
the functional frequency, which the design's test does not use.


In run t19
----------

The reset window now runs ``core_clk`` at the period of the sign-off configuration (``+core_period_ps``), over the
fewest cycles, at least 200, that end on a ``fabric_clk`` edge (200 at 1.0 GHz), and the macros' workload power is
read through the configuration. ``make power-modes`` on release 1.1's layout, rebuilt in run t19 and equal to that
of s16, gave the figures of run p14 exactly, every one of the 241,063 pins annotated in each mode (record
``grade_trial.rst``)::

    power modes: shift: macros 3.802 mW (at most 9.274 mW), block 8.599 mW (at most 14.071 mW)
    power modes: capture: macros 0.000 mW (at most 9.274 mW), block 3.864 mW (at most 13.138 mW)
    power modes: reset: window of 200 core_clk cycles of 1.000 ns from 100 ns, 241063 of 241063 pins annotated (100.00%)
    power modes: reset: macros 0.000 mW, block 7.520 mW

They differ from the figures above, which are release 1.0's layout. The ECO's layout was not analysed.


The empty shift report of run p22
---------------------------------

The first attempt of ``make grade-power-modes`` in run p22 stopped on an empty ``shift.power.rpt`` after the timer
had exited with status 0. Its log was not kept, and the second attempt rewrote every file of
``build/grade1100/checks/power_modes``, so the cause was inferred from the times of the files and of the release run
r22, whose clone lies on the same file system. The first attempt created that folder at 14:20:23. In r22 the same
step wrote the shift annotation 2.7 minutes and the shift report 5.0 minutes after creating its folder, which puts
the first attempt's report at about 14:25. In those minutes r22's sign-off of the ECO (started at 14:16:55) failed
item after item from 14:22:56 to 14:24:52 for want of space, which came back when old build folders were removed at
about 14:28::

    ERROR mutants      0 of 1 items passed, 399 s
            error run: signoff itself failed (OSError(28, 'No space left on device')); see build/signoff/eco1/mutants.traceback
    ERROR rtl          0 of 1 items passed, 453 s
            error run: signoff itself failed (OSError(28, 'No space left on device')); see build/signoff/eco1/rtl.traceback

No file of the main build outside that folder bears a time between the first attempt's start and the second attempt
at 14:42:56, so no other make call in the clone left a trace of running beside it. The timer does not check the
write of a redirected report. On a full file system it says that the report was written, leaves it empty and exits
with status 0. The rule's test for a non-empty report stopped the step, but its message gave no reason.

The failure was reproduced with the grade's shift dump and the analysis folder on a 1 MB file system that is
filled as soon as the annotation has been written::

    power modes: shift: 243218 of 243218 pins annotated by the dump (100.00%)
    power modes: shift: report written to .../shift.power.rpt
    power modes: shift: FAIL (exit 0, see .../shift.sta.log)

The timer's script now fails on an empty report, the rule then gives the free space where it was written, and no
mode starts with less than ``POWER_MIN_FREE_MB`` (1024 MB) free, since the shift dump alone takes 162 MB. The same
case now ends with::

    power modes: shift: FAIL: the report .../shift.power.rpt is empty
    power modes: shift: .../shift.power.rpt is empty, with 0 MB free where it was written
    power modes: shift: FAIL (exit 1, see .../shift.sta.log)

and a limit above the free space stops the step before its first simulation::

    power-workload: FAIL: 79759 MB free for build/checks/power_modes, under 100000000 MB

======================================  ==========================================  ==========================================
Case                                    Before                                      After
======================================  ==========================================  ==========================================
disk full when the report is written    timer exits 0, step fails without a reason  timer exits 1, step names the free space
less than 1024 MB free at the start     runs until a write fails                    fails before the workload run
run p22's layout on a disk with space   shift 8.805, capture 2.955, reset 8.522 mW  shift 8.805, capture 2.955, reset 8.522 mW
======================================  ==========================================  ==========================================

Three hazards of make calls side by side were found by reading. None was seen to fail, and 30 paired calls of the
grade's hand-off stamp with its present rule did not hit the second. Only the first is changed with this fix:

- shift and capture wrote the same chain plusargs file, which under ``make -j`` one mode could rewrite while the
  other's simulation read it. Each mode now writes its own.
- two calls of the grade's hand-off write the layout's new stamp under one name, so one call's move can make the
  other's comparison fail and empty the grade's hand-off folder. Not changed.
- every ``make macro-views`` rewrites the shared macro views in place while a sign-off or power analysis of
  another call may be reading them. Not changed.

A disk filled by another run while the timer writes its report still fails the step, now with its reason.
