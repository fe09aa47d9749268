Core clock period per configuration, and a placement at 0.909 ns
================================================================

A 1.1 GHz grade of Maluku-L1D runs ``core_clk`` at 0.909 ns in the functional mode. ``fabric_clk`` stays at 2.5 ns,
both clocks run at 10 ns in shift, and the crossings stay bounded by one core period. The constraints held the core
period and the three ``set_max_delay`` bounds as 1000 ps literals, and the hand-off wrote its SDC and models from
those files and checked them against the same files, so a hand-off of the faster grade would have carried a 1.0 ns
clock and passed. The power modes, the scan shift bench and the workload run of the power modes fixed 1.0 ns as
well, and the power modes read the 1.0 GHz limits file by name.

Change
------

The period is now one setting of each sign-off configuration. Both ``[[mode]]`` entries of
``signoff/maluku_l1d.toml`` and of ``signoff/maluku_l1d_eco1.toml`` carry ``vars = { CORE_FUNC_PERIOD_PS = "1000" }``,
and the modes left the shared ``signoff/maluku_l1d.common.toml``. Sign-off sets the variable when it reads the
constraints of a mode. Both mode files read it from the environment and stop with an error when it is missing. The
functional mode takes it as the core period, and both modes bound the crossings and the raw resets by it.
``scripts/config_period.py`` reads a configuration with its includes and prints the period. It fails when the
modes disagree, when the configuration's ``design.json`` gives ``core_clk`` another period, or when the period is
longer than the limits' ``core_clk`` period in ``func`` or their ``max_delay_ns``. The Makefile exports
``CORE_FUNC_PERIOD_PS`` and ``CORE_FUNC_PERIOD_NS`` from ``SIGNOFF_CONFIG`` with it and stops on its failure.

=================================  ==========================================================================
Reader                             How it takes the period
=================================  ==========================================================================
synthesis                          the constraints, and the script stops unless ``core_clk`` has the period
layout stages                      the constraints, with ``CORE_FUNC_PERIOD_PS`` on each stage's command line
                                   and in the content stamps of every stage
ECO stage                          the base's written constraints, and it stops unless the ECO's
                                   configuration gives the base's period
hand-off SDC                       written in as a number, then checked against the configuration
power modes                        ``+core_period_ps`` for the reset window, and the macros' power through the
                                   configuration
scan shift                         ``+core_period_ps``
workload run of the power modes    ``+period_ns=$(CORE_FUNC_PERIOD_NS)``
IR maps                            the drop's bar through the configuration
=================================  ==========================================================================

The check of each hand-off SDC now also compares the clocks and bounds, as the timer reads them back, with the
configuration: ``core_clk`` in ``func`` at the configuration's period exactly, every clock's period and
uncertainty within the limits of its mode, and every ``set_max_delay`` at one core period. Its bad input
``check-handoff-bad-sdc-grade`` writes the other grade's 909 ps into the functional constraints at SS.

Run t19 at 1.0 GHz
------------------

From an empty build folder at ``THREADS=8 FLOW_CORES=8``, ``make synth final gds``, then
``make macro-views eco1-synth eco1``, rebuilt release 1.1's layout and the ECO of release 1.2. Every file below
equals the one of release run s16 (``cmp``):

===============================================  ==============================================
File                                             Against s16
===============================================  ==============================================
``synth/maluku_l1d.synth.v``                     equal
``base/6_final.def``                             equal
``eco1/6_final.def``                             equal
``eco1/synth/maluku_l1d.synth.v``                equal
``base/6_final.gds``, ``eco1/6_final.gds``       equal but for the dates of the library and cells
the six timing models of each layout             equal
abstract, netlists, SPEF, spare list             equal
===============================================  ==============================================

The clock tree check gave 46.6 ps of skew and 316.7 ps of insertion delay, as in s16. ``make handoff-views
check-handoff`` and ``make handoff-eco1`` passed, the latter with the IR maps drawn from s16's drop of the equal ECO
layout (1.82% and 1.75% at 77.8 mW), since no whole sign-off run was made. The hand-off SDC check printed, for each
mode and corner of both layouts::

    check-handoff: func.ss.handoff clocks against signoff/maluku_l1d.toml in func: core_clk 1000.000 ps (limit 1000), uncertainty 10.000 and 30.000 ps (limits 10 and 30); fabric_clk 2500.000 ps (limit 2500), uncertainty 10.000 and 75.000 ps (limits 10 and 75); 3 set_max_delay bounds against one core period of 1000 ps (limit 1000)
    check-handoff: SDC 891 ports, worst difference 0.000 ps against the project's constraints (tolerance 0.01 ps)

``make check-handoff-bad`` and ``make check-handoff-eco1-bad`` rejected all ten cases on each layout, and
``make check-bad-inputs`` all 13. The new case failed on both::

    check-handoff-bad-sdc-grade: fails as it must (exit 2): check-handoff: FAIL: core_clk in func has a period of 909.000 ps, where signoff/maluku_l1d.toml gives 1000 ps
    check-handoff-bad-sdc-grade: fails as it must (exit 2): check-handoff: FAIL: core_clk in func has a period of 909.000 ps, where signoff/maluku_l1d_eco1.toml gives 1000 ps

``make power-modes`` gave the figures of run p14 on the same layout (shift 8.599 mW, capture cycle 3.864 mW,
reset 7.520 mW, every pin annotated). ``runs/power_modes.rst`` holds those of release 1.0's layout. A sign-off
early run of the placed layout with ``CORE_FUNC_PERIOD_PS`` taken out of the environment passed ``sdc``,
``constrained`` and ``exceptions``, so sign-off sets the period from the modes itself.

Placement at 0.909 ns
---------------------

``make place BUILD=build/trial909 CORE_FUNC_PERIOD_PS=909 CORE_FUNC_PERIOD_NS=0.909 THREADS=8 FLOW_CORES=8``
(with the picture kept in the build folder) took 1 min 38 s at commit da7a3d1. It gives the period on the command
line against the 1.0 GHz configuration, which the Makefile reports. The synthesis log carries 909 ps::

    CORE_FUNC_PERIOD_PS is 909 ps from the command line, not 1000 ps from signoff/maluku_l1d.toml
    synthesis: core_clk period 909.0 ps, as CORE_FUNC_PERIOD_PS gives
    Note: [FLOW-040] 45582 cells, 8920 of them registers, area 19894.1; the clock of 909 ps is missed by 104 ps, at core_clk, by an estimate of the layout (wires, clock tree, buffers at the ports); that is with ideal clocks, and with their trees the slack comes to -1 ps

The constraints as the stages wrote them (``1_synth.sdc`` to ``3_place.sdc``) hold ``create_clock -name core_clk
-period 909.0000`` and the three ``set_max_delay`` bounds at ``909.0000``, and the placed timing report reads::

    setup at the slow corner after detailed placement and setup repair, placement parasitics
    worst slack max -61.7
    tns max -12555.0

==========================================  =============  =============
Placed layout, SS, placement parasitics     1000 ps        909 ps
==========================================  =============  =============
setup WNS                                   +38.6 ps       -61.7 ps
setup TNS                                   0              -12,555 ps
synthesized cells                           45,456         45,582
placed standard cells, spares included      52,330         52,909
standard cell area                          7,643.5 um2    7,662.9 um2
==========================================  =============  =============

The worst paths at 909 ps end on ``u_lookup.s3_meta_write`` and ``u_line_buffers.fill_line``, the paths that bind
at 1.0 GHz too. This trial lands no closure work.

The simulations were also run at 909 ps on the 1.0 GHz layout, to see the odd period reach them. The scan shift
passed on all nine chains with ``core_clk period 909 ps``. ``make power-mode-reset`` simulated 2,500 cycles, the
fewest that end on a ``fabric_clk`` edge, and the timer read the period from the constraints::

    power window: mode reset, 2500 cycles of 0.909 ns (core_clk) and 2.5 ns (fabric_clk) from 100 ns to 2372.5 ns
    power modes: reset: core_clk period 909.0 ps
    power modes: reset: standard cells 8.260 mW: clock 2.767, registers 5.435, combinational 0.057, leakage 0.0657 (contained)

Not run or open
---------------

* At the time of this run the reset X-check bench kept its own 1.0 ns ``core_clk`` and ``make bench`` ran at
  ``+period_ns=1`` with ``fabric_clk`` derived as 2.5 core periods. Both were changed afterwards: the X-check and
  ``make bench`` take the configuration's period, and the fabric clock runs at its own 2.5 ns (run b19, Testbench
  at any core clock period).
* No configuration of the 1.1 GHz grade exists, so nothing ran through sign-off, the hand-off or the power modes
  at 0.909 ns. The trial stops at placement.
* ``check-handoff-bad-sdc-grade`` writes 909 ps, which is the right period of the faster grade. There its sed
  changes nothing and the case stops on its guard, so it needs the other grade's period then.
* No whole sign-off run was made in this run. The hand-off's IR maps come from s16's drop results. Run s19 later
  made the whole sign-off and hand-off at 1.0 GHz from a clean checkout.
