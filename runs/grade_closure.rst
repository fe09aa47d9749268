Closure of the 1.1 GHz grade
============================

Runs t1 to t4 (trials on the base RTL) and g1 (the grade's layout of release 1.2's RTL) of the table of runs. Every
trial runs ``core_clk`` at 909 ps with the constraints, floorplan, pins, power grid, spare reserve and clock tree
of release 1.1, so each differs from the one before in the repair alone. Figures are setup at SS (0.63 V, 100 C)
with 5% derates and placement parasitics unless a row says otherwise. Paths that start at a macro rest on the kit's
typical-only views with a 10% derate, so their slack is an estimate.

Failing groups at placement
---------------------------

Run t1 placed the layout with release 1.1's repair (sizing and threshold swaps, no change to the logic) and missed
by 61.7 ps, with 350 endpoints under zero (TNS -12,555 ps). Grouped by register, with the bits of a bus together:

============================================  =====  ==========  ==============================================
Group (endpoint registers)                    Ends   Worst (ps)  Start
============================================  =====  ==========  ==============================================
lookup S3 from the metadata read (S2):        87     -61.7       metadata macros, ``s3_meta_write`` and
``s3_meta_write``, ``s3_select_*``,                              ``s4_meta_write`` (the merge of the writes
``s3_class_*``, ``s3_violation``,                                of the two accesses ahead)
``s3_live_read_bits``, ``pa_way``, others
line buffers' fill state: ``fill_line``,      234    -55.1       ``version_commit_id``
``fill_victim_line``, ``fill_way``,
``fill_op``, ``fill_beat``, others
lookup S2 oldest speculative version          5      -41.4       version table ``active_q``,
                                                                 ``at_or_after_tail_q``
copy engine ``act_tag``, ``job_set``,         24     -19.4       copy engine, ``version_commit_id``
oldest speculative version; lookup
``event_tag_q``
============================================  =====  ==========  ==============================================

The first group is the S2 budget of the specification (section Timing budgets). Its worst path is the 240 ps
macro read and 16 cells of logic (670 ps), of which five AO32, AO222, MAJ and AO21 cells in RVT take 252 ps. Its wire is
under 20 ps, so placement could not recover it.

The second group is the miss's replay check of a commit presented on the port in the same cycle (Maluku-L1D
Specification, section Replays). The path enters at the west edge 400 ps into the cycle, compares
``version_commit_id`` with the oldest speculative version in S3, and decides through ``miss_valid`` which line
buffer takes a fill, which sets all fill registers of the line buffers along the east edge. It takes 19 cells, every
one SLVT, of which seven inverters and buffers (about 140 ps) carry the signal across the 200 um of the block, and
505 ps in all against the 451 ps that 909 ps leaves behind the port's budget. Its logic is the RTL's own order: the
compare sits at the head of the cone, though it arrives last.

No east-edge input path failed at placement. Those paths meet their hold buffers only after the tree is built, so
the design review's point G5 was judged on the routed layout (below).

Means
-----

============  ======================================================  ==========  =======  ============
Run           Repair at placement                                     WNS (ps)    Ends     TNS (ps)
============  ======================================================  ==========  =======  ============
t1            release 1.1's: sizing and threshold swaps               -61.7       350      -12,555
t2            as t1, speed priced at 20 times the default, ends       -55.6       244      -8,681
              within reach closed
t3            as t2, speed priced at 30 times                         -55.2       234      -9,331
t4            as t3, and the repair may rebuild cones of logic        +22.9       0        0
============  ======================================================  ==========  =======  ============

The repair of t1 stopped with 191% of the cell area still free in the rows, because each further step cost more
area than it gained at its default price. A higher price (t2, t3) closed the S2 group and the smaller lookup and
copy engine groups by sizing and threshold swaps, and every end that still failed in t3 started at
``version_commit_id``. It left the commit port's group where it was, since every cell on it was SLVT and sized
already. Only a change of the logic's order could move the late
compare toward the registers.

The repair of the grade therefore may rebuild cones of logic, which the base's placed repair does not do (on an
earlier netlist of release 1.0 it was slower, see Placed setup at the slow corner, section Pins and repair). In t4 it rebuilt 376 cones, and the layout
met 909 ps at placement with 22.9 ps to spare. g1's routed netlist is proved equal to release 1.2's RTL by the
team's equivalence tool and by sign-off's equivalence check.

No RTL change was needed, and none was made. No useful skew was asked of the tree: it is built as in release 1.1,
with its skew bound of 50 ps below the 80 ps target, and the repair after it may still change a few clock buffers.
The threshold mix is the repair's own choice. SLVT rose from 5.7% to 20.5% of the cells, under the 32% limit.

Routed results
--------------

t4 was taken to a routed layout as a trial, and g1 is the grade itself, on release 1.2's RTL, from synthesis at
909 ps. Flow figures come from each stage's own report, sign-off figures from run g1's whole sign-off.

==============================================  ==============  ==============  ==============
Figure                                          t4 (flow)       g1 (flow)       g1 (sign-off)
==============================================  ==============  ==============  ==============
setup at placement                              +22.9 ps        +33.3 ps
cones rebuilt at placement                      376             485
setup at SS after the tree and its repair       -5.7 ps         -10.1 ps
setup at SS after the routed repair             +18.6 ps        +8.1 ps         +8.6 ps
hold at SS, FF after the routed repair          +37.3, +16.2    +35.0, +16.9    +31.8, +16.1
setup in shift at SS                                                            +488.1 ps
global routing overflow, DRC markers            0, 0            0, 0            0
core clock skew, insertion at SS (own script)   42.3, 330.3 ps  52.0, 335.2 ps
port registers' skew (sign-off, 45.5 ps bar)                                    29.0 ps
SLVT share (own script)                                         20.5%
placed cells                                                    55,111          55,111
hold cells                                                      2,549
==============================================  ==============  ==============  ==============

After the tree the one failing end was the enable of the write-back beat's clock gate, which the routed repair
closed. Release 1.1 has 2,835 hold cells, and hold at FF stays at its 16 ps (16.5 ps in release 1.1). The hold
repair never trades setup for hold. Of the grade's 2,549 hold cells 2,532 are RVT (1,327 BUFx2, 480 HB1, 374 HB2
and 351 BUFx4), the flavour that gives the most delay for a cell, so the SLVT cells that setup needed did not
multiply the hold cells.

East-edge inputs (design review, point G5)
------------------------------------------

The review expected about 180 ps of hold buffers and 160 ps of logic on the east-edge inputs, against about 300 ps
left by the 550 ps budget. On g1's sign-off layout and parasitics (functional mode, 172 inputs) the worst of them are:

=========================================================  ===========  ============================================
Path                                                       Slack (ps)   Made of
=========================================================  ===========  ============================================
``l2_wb_ready`` to the write-back beat's clock gate, SS    +8.6         input buffer, one AO31, one BUFx12f; the
setup                                                                   gate is clocked 184 ps before the mean
``l2_fill_data[105]`` to ``beat_data_q[105]``, SS setup    +27.2        one hold cell (49 ps), a BUFx2 over 89 ps of
                                                                        wire, a slow setup (56 ps)
``l2_fill_data[71]`` to ``beat_data_q[71]``, FF hold       +23.3
=========================================================  ===========  ============================================

The data inputs carry one hold cell each, not the 180 ps that the review feared, since the tree clocks the beat
registers 51 ps before the mean arrival that the port budgets count from. The worst east-edge path is the clock
gate's enable, which is also the block's worst setup path at sign-off. G5 is closed by run g1.

Not checked
-----------

* The grade's layout was built once. Its setup margin of 8.6 ps at SS is thin beside the 82.2 ps of the 1.0 GHz
  layout.
* Trials t2 and t3 were not routed, and t1 to t4 ran on the base RTL, not on release 1.2's.
