Own checks on bad inputs
========================

Besides the sign-off command, the block has its own checks of the SLVT share, the clock tree, the floorplan and
its settings, the scan chains, the four-state reset, the insertion delay per corner and the IR map. Each of them is seen to fail on a bad input kept in
tests/cases. ``make check-bad-inputs`` runs every case in turn and prints one line for each. A case passes only
when its check exits non-zero and every line of the case's expect file (an extended regular expression, matched
against whole lines) is found in the check's output, so a check that passes, crashes or fails on something else
fails the case. The clock tree case reads the placed layout and the insertion case the final one. Every other case reads only small hand-written
inputs, or inputs that its target derives from them by a fixed edit, and runs without any layout.

Cases
-----

===================  ==============================  ==================================================
Case                 Check                           Bad input
===================  ==============================  ==================================================
bad-slvt-share       SLVT share                      a five-cell netlist with three SLVT cells
bad-clock-tree       clock tree skew and insertion   the placed layout, which has no clock tree yet
bad-clock-insertion  insertion delay per corner      the final layout with its SPEF missing
bad-floorplan        floorplan                       a short floorplan report with data way 2 in MX
bad-settings         floorplan settings              the same report put right, with the flow's
                                                     settings routing signals up to M8
bad-scan-trace       scan chain trace                nine two-flop chains, chain 5 cut after its first
                                                     flip-flop
bad-scan-shift       scan shift simulation           the same nine chains whole, with the scan enable
                                                     of the second flip-flop of chain 3 tied low
bad-reset-xcheck     four-state reset simulation     a stand-in for the block that resets every control
                                                     output except the miss flag behind l2_req_valid
bad-ir-map           IR map                          a drop result cut off in its sixth line
===================  ==============================  ==================================================

The SLVT case runs the check's own selftest target. The clock tree case calls the rule that the selftest calls,
but not the selftest itself, whose prerequisite would redo placement when the flow's inputs change. The
scan and reset cases run the same make rules as sign-off (``scan-chains``, ``scan-shift`` and ``reset-xcheck``)
with the input overridden. The scan trace cannot see a scan enable pin, so the tied enable passes the trace and
only the shift simulation finds it.

Run
---

The whole set was run again at commit 8e252e6 with the two later cases (``bad-clock-insertion``, the insertion
delay per corner of the integration notes, and ``bad-ir-map``) and all nine were rejected::

    bad-clock-insertion: fails as it must (exit 2): Error: clock_insertion.tcl, 15 clock_insertion: tt: cannot read build/badcases/clock_insertion/absent.spef
    bad-ir-map: fails as it must (exit 1): ir map: FAIL: tests/cases/ir_map_truncated.voltage.csv line 6: unparsed: FILLER_0_1079,VDD,M1,59.9
    check-bad-inputs: 9 cases, 0 not rejected as they must be


The run was made at commit eb1fa8f, on the placed layout that the flow had left in the build folder
(3_5_place_dp.def). It took 2 minutes, of which the clock tree took most::

    make check-bad-inputs

    bad-slvt-share: fails as it must: slvt share: FAIL: 60.0% of 5 standard cells, limit 32%
    bad-clock-tree: fails as it must (exit 2): Error: clock_tree.tcl, 139 clock_tree: FAIL: skew 16079.1 ps over 80 ps; insertion delay 23171.4 ps over 350 ps
    bad-floorplan: fails as it must (exit 1): FAIL: way 2 (g_way\[2\].u_data.u_macro) is MX, not R180
    bad-settings: fails as it must (exit 1): FAIL: MAX_ROUTING_LAYER is M8, not M7
    bad-scan-trace: fails as it must (exit 2): scan chains: FAIL: chain 5: after u_chain5_0 the scan path reaches nothing
    bad-scan-shift: fails as it must (exit 2): chain 3: core_clk, 2 flip-flops, not inverting, 256 bits checked, 138 wrong
    bad-reset-xcheck: fails as it must (exit 2): core_clk: 100 cycles checked, 100 with x or z
    check-bad-inputs: 7 cases, 0 not rejected as they must be

The floorplan and settings cases each fail on exactly one item (``210 checks passed, 1 failed``). In the shift
case the other eight chains shift all 256 checked bits correctly. In the reset case every core_clk sample shows
``l2_req_valid=x`` with every other output known, and no fabric_clk output is unknown.

The cases were also seen to fail in a scratch copy of the repository. With the way put right, with the miss flag
reset and with the scan enable connected, the checks passed and the cases failed with "the check passed its bad
input". With a syntax error in the reset stand-in, and with the simulator removed from the path, the reset case
failed because the expected lines were missing. With no placed layout, the clock tree case fails at once and the
other six pass.

Limits
------

* The clock tree case needs the placed layout and fails without it.
* The selftest target of the clock tree check (``check-clock-tree-selftest``) accepts any failure of the check,
  including a missing layout or a crash. The case above expects the skew and insertion messages instead.
* The reset case runs the RTL rule only. The netlist rule (``reset-xcheck-netlist``) shares the bench and its
  verdict but is not run on a bad input.
* The scan cases start from a netlist. The step that writes the stitched layout out as Verilog is not run on a
  bad input.
* The floorplan report of the case holds 21 of the block's pins, so the pin rules are tried on those only.
