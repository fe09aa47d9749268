==========================
Maluku-L1D Design Review
==========================

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. They worked concrete cases through it and reported faults that they could show. A second review covered the
changes to the architecture that followed. Each fault below has its fix, or the reason for none, and the test or run
that covers it. Bench tests are named by their run and case, as selected by the testbench's plusargs. Model variants
are named as in the Maluku-L1D Protocol Models, section Variants. Each removes one fix from a protocol model, and
each fails.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 25 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load's read bit is written in S3 at the edge at which a store to the same word, two slots behind, reads the
       metadata row, which returns the old row. With a merge from one slot ahead only, the violation is missed, and
       two stores of one version two cycles apart each allocate a copy.
     - serious
     - S2 merges the metadata writes of both slots ahead.
     - ``+test=directed``, cases ``r1_load_then_store`` (one and two cycles behind), ``r1_two_stores_one_version``,
       and model variant ``R1``
   * - R2
     - The tag macro has no write mask. Two misses in one set each keep the row read at miss time, and the second
       install writes back a stale row over the first fill. A probe between a miss and its fill is undone the same
       way.
     - serious
     - Every tag update is a read and a whole-row write in the next held slot, with no tag operation between.
     - ``+test=directed``, cases ``r2_two_misses_one_set`` (fills in both orders), ``r2_probe_between_miss_and_fill``,
       and model variant ``R2``
   * - R3
     - A new copy's tag write lands cycles after its allocation, so a load of another version in the next cycle reads
       the old tag, and two stores of one version to a new line allocate two ways.
     - serious
     - Pending allocations are merged into S2. A version has at most one copy of a line.
     - ``+test=directed``, cases ``r3_store_then_load_other_version``, ``r3_back_to_back_stores_new_line``,
       and model variant ``R3``
   * - R4
     - Forwarding on an address match hands a younger version's store to an older version's load.
     - serious
     - Waiting store words are merged into their own way and word, so forwarding follows the load's way choice.
     - ``+test=directed``, case ``r4_younger_store_older_load`` (one and two cycles behind), and model variant
       ``R4``
   * - R5
     - A partial store by a younger version copies the other bytes from the committed line. A later store by an older
       version to those bytes sees no reader, and the younger version commits stale bytes.
     - serious
     - A partial store marks the way that supplied the other bytes as a load would.
     - ``+test=directed``, case ``r5_partial_store_stale_bytes``, and model variant ``R5``
   * - R6
     - A fold drops the copy's read bits, so a later store by an older version is not flagged. A downgrade answers
       without the head's unfolded store, and a later fold writes into a shared line.
     - serious
     - A fold ORs the read bits, raises the reader and sets dirty. Probes and victim choice fold first. Copies only
       exist over E or M lines (see S4).
     - ``+test=directed``, cases ``r6_fold_keeps_read_bits``, ``r6_downgrade_before_fold``, and model variants
       ``R6-read-bits`` and ``R6-probe-fold``
   * - R7
     - A request held by a full L2 blocks a probe answer behind it. With all buffers in fills, a probe of an M line
       has no buffer. Hits in every cycle starve the probe lookup.
     - serious
     - Probe answers use ``l2_wb``, which L2 drains unconditionally. Buffer 0 is kept for write-backs and probe
       answers. Probes have priority over all jobs but the reset sweep and installs, with a stated bound.
     - ``+test=probes``, cases ``r7_l2_backpressure``, ``r7_probe_under_hits``, at four, six and eight buffers, and
       model variants ``R7-wb-channel``, ``R7-wb-buffer`` and ``R7-probe-slot``
   * - R8
     - A core reset alone clears the log's write pointer while the fabric keeps its read pointer. A fabric reset
       during a configuration handshake lets the core capture a changing value. A write to a core register during
       core reset cannot be refused.
     - serious
     - Either reset clears both ends of each crossing, which stay empty until both domains are out of reset.
       Core-side registers answer ERROR during core reset, and ``ahb_hreadyout`` is high during fabric reset.
     - ``+test=resets``, cases ``r8_core_reset_alone``, ``r8_fabric_reset_alone``, ``r8_both_resets``,
       ``r8_reset_in_crossing`` (each cycle of a transfer), and ``+test=ahb``, case ``r8_ahb_during_core_reset``
   * - R9
     - M6 and M8 are both horizontal and the grid had no M7, so M8 met the lower grid only on rows 50 um apart, and
       the M5 straps alone drop about 25 mV (3.6%) under the data row.
     - serious
     - M7 straps join M6 to M8 over the whole block, and their tracks are counted against the way buses.
     - IR run on the routed layout. The first grid failed the 2.4% limit in runs s2 (10.2% on VDD) and s3 (8.8% on
       VDD, 11.5% on VSS). The reworked grid passes in run s4, with 1.82% on VDD and 1.76% on VSS.
   * - R10
     - The S2 budget of 970 ps left out capture setup, the skew from a macro clock pin to the capture registers and
       OCV on the uncommon clock path, about 130 ps.
     - moderate
     - S2 is budgeted at 840 ps.
     - timing at SS on the routed, extracted layout, runs s2 and s3: setup met by 47.0 ps, and no path from a
       macro is among the worst paths
   * - R11
     - The macro views already carry 2.69 mW of clock power per pin at 1 GHz, so the drop analysis would see about
       110 mW of macro power in place of 65 mW.
     - moderate
     - The power analysis reads macro views with their internal power removed.
     - power report of runs s2 and s3: 65.12 mW of macro power, the stated 65 mW plus 0.12 mW of switching on
       the macros' own nets

Smaller points were also taken in: the sweeper cleans read bits and reader fields before an ID is released, a store
miss starts a fill, store words of a squashed version hold back its release, the throughput figure counts replays
and every refused cycle that is not a held slot, the clock tree uses LVT cells, and the hold-buffer estimate is
replaced by a count after the tree.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Failing case
     - Decision
     - Covered by
   * - S1
     - v3 writes the high half of a 128-bit word and v4 the low half, each in its own copy, which holds the other
       half as read from the committed line. When both are folded, oldest first, the fold of v4 writes its stale high
       half over the data of v3.
     - A fold merges per 64-bit half. A half comes from the copy only if its write bit is set.
     - ``+test=directed``, case ``s1_fold_half_merge``, and model variant ``case1``
   * - S2
     - A miss evicts a line whose read bits belong to a live speculative version. The reads are forgotten, and a later
       store by an older version is not flagged.
     - Only a miss of the head may evict such a line, and the eviction reports the oldest speculative version.
     - ``+test=directed``, case ``s2_evict_live_read_bits``, model variant ``case2``, and the kind 2 reports of the
       aimed ``+test=random`` runs
   * - S3
     - The head's stores each create a copy, and once the head's copies fill a set, no way is free for the head's next
       store or miss, so the oldest version cannot proceed.
     - When room is needed, copies of the head are folded like committed ones.
     - ``+test=directed``, case ``s3_head_copies_fill_set``, and model variant ``case3``
   * - S4
     - A probe must wait for a fold, and the fold of a copy over a shared line must first ask L2 for exclusive, while
       L2 waits for the probe answer. Neither can proceed.
     - A probe folds committed and head copies, drops the others and reports the oldest speculative version. Copies
       therefore only exist over E or M lines, and a fold does not wait for L2.
     - ``+test=directed``, case ``s4_probe_folds_and_drops``, and model variant ``case4``
   * - S5
     - The core has no way to start a version, so the block cannot tell a new ID from a free one, and the ages of
       IDs not yet started are undefined.
     - New ports ``version_start_valid`` and ``version_start_id``.
     - ``+test=directed``, case ``s5_version_start``, and model variant ``case5``
   * - S6
     - Stores merge in the one line buffer kept for them. A store hit to another line in the next cycle finds that
       buffer busy until its words have been written, so consecutive store hits to different lines replay and the
       port loses cycles.
     - An eight-entry store queue merges and forwards store words and drains them in held slots.
     - ``+test=directed``, case ``s6_consecutive_store_hits``, and model variant ``case6``

Findings while writing the RTL
==============================

These cases were found while the RTL was written, and each changed the plan as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Failing case
     - Change
     - Covered by
   * - W1
     - A store needs a new copy in a set whose eight ways hold committed lines. Make room finds no copy to fold or
       report, so the store replays for ever.
     - Make room evicts a committed line, chosen as a fill victim is, when there is no copy to fold.
     - ``+test=directed``, cases ``r3_copy_not_in_reserved_way`` and ``s2_evict_live_read_bits`` (stores into full
       sets), and model variant ``room-evict`` (finding M1)
   * - W2
     - Make room for the head dropped the copy of the youngest version. The drop raced with commits in flight,
       which could make that version the head, and its stores were lost.
     - The copy is kept and its owner reported (kind 3). The core's squash frees the way. The owner is guarded from
       head folds until then (O1).
     - ``+test=ahb``, case ``overflow_report``, and the kind 3 reports of the aimed ``+test=random`` runs, each
       checked to name a version with a copy of the logged line and no younger live copy in the set
   * - W3
     - A kind 1 or 2 report names the oldest speculative version, and a commit in flight makes it the head. Its
       copies were then folded as head copies, and its squash could not remove those stores.
     - The core squashes the reported version even as the head. Its copies are not folded as head copies while it
       is active, and a probe that drops one names it.
     - ``+test=probes``, case ``probe_report_and_commit``
   * - W4
     - A load of a version other than the head marked a line after the line was chosen as a fill victim, and the
       read bit left with the line.
     - Such a load replays while the line is a reserved victim. The eviction report is made at the miss.
     - ``+test=directed``, case ``r2_load_of_reserved_victim``, and model variant ``victim-load`` (finding M3)
   * - W5
     - A store, or a load of a version other than the head, in S2 while S3 holds a miss in the same set. The miss
       can choose as its victim the way that the access marks, and the read bit or copy outlives the line.
     - The access replays.
     - not covered by a bench test yet
   * - W6
     - A store of a squashed version to its own copy after that way was chosen as a fill victim wrote into a way
       that the fill then takes.
     - A store to its own copy replays while the way is reserved by a fill.
     - not covered by a bench test yet
   * - W7
     - A downgrade probe reported a live speculative reader, although the line keeps its read bits as S and an
       upgrade keeps the metadata, so a later conflicting store is still flagged.
     - A downgrade reports only the copies of live speculative versions that it drops.
     - ``+test=probes`` checks the reports that remain required. That no other report is made is not covered by a
       bench test yet.
   * - W8
     - A probe waits for buffer 0, and misses that took dirty victims could keep buffer 0 busy with write-backs, so
       the wait had no bound.
     - While a probe waits or runs, no miss takes a dirty victim. The answer is bounded as given in the Maluku-L1D
       Specification, section Jobs.
     - ``+test=probes``, cases ``r7_probe_under_hits`` and ``probe_bound_no_stall``. Every run asserts the bound on
       each probe that meets its condition.

Protocol model findings
=======================

The message model and the pipeline model were run at the sizes given in the Maluku-L1D Protocol Models, and every
run passes. Besides the faults of the reviews, the models found three faults, and each fix has a variant that fails
without it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 30 14 18

   * - ID
     - Failing case
     - Fix
     - Variant
     - Covered by
   * - M1
     - The set holds committed lines only, and the head's store to one of them finds no way for its copy. No copy can
       be folded or dropped, so the head replays for ever.
     - Make room evicts a clean or dirty line, chosen as a fill victim is, never the line being stored (W1).
     - ``room-evict`` (deadlock)
     - ``+test=directed``, cases ``r3_copy_not_in_reserved_way`` and ``s2_evict_live_read_bits``
   * - M2
     - v1's store upgrades shared line B, the way of B is taken for another line while the upgrade is out, and the
       reply lands on that line.
     - An upgrade reserves the way of its line as a fill reserves its victim. If a probe invalidates the line in the
       meantime, the reply installs the line in that way. The model clears the metadata at that install and the RTL
       keeps it, whose read bits can only add false violations.
     - ``upgrade-reserve`` (unexpected fill)
     - model only
   * - M3
     - The head's miss reserves clean line B as its victim, and a load of another version sets read bits in B before
       the fill lands. The install drops B, and a write of another core to B is not reported.
     - A load of a version other than the head to a reserved victim replays (W4).
     - ``victim-load`` (missed violation)
     - ``+test=directed``, case ``r2_load_of_reserved_victim``

The fixed models also depend on the following rules. They have no variant of their own.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Covered by
   * - The sweeper drops copies of squashed versions also in ways that a fill has reserved as its victim.
     - model only
   * - A probe reports nothing while no version other than the head is active.
     - model only
   * - A miss with a dirty victim sends its request after the victim's write-back has entered ``l2_wb``.
     - model only. The RTL sends the request at the miss, which is harmless (O3).
   * - A store never merges into a store-queue entry whose drain has been chosen.
     - ``+test=directed``, case ``s6_consecutive_store_hits``
   * - The S2 merge of the access in S3 includes the tag of the copy that it allocates.
     - ``+test=directed``, case ``r3_back_to_back_stores_new_line``
   * - The core never squashes the head, since the head's copy may already be folded. A version named by a report
       is the exception (W3).
     - ``+test=probes``, case ``probe_report_and_commit``
   * - L2 acknowledges each write-back and drains ``l2_wb`` without waiting for a probe answer or a request.
     - a rule of the L2 side, kept by the testbench's L2. ``+test=probes``, case ``r7_l2_backpressure``, stalls
       ``l2_wb`` for a while, never for good.
   * - A probe accepted in cycle *t* has its lookup in S1 by cycle *t+3*, and by *t+2* unless the tag write of an
       allocation is due first.
     - model variant ``R7-probe-slot``, and ``+test=probes``, case ``r7_probe_under_hits``

Points found by reading the RTL
===============================

These points were found by reading the RTL against the documents and the models. All four are closed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - O1
     - A request for room by the head X reports the owner Y of the youngest live copy (kind 3), and a commit of X in
       the meantime makes Y the head. The core squashes Y, but Y was not guarded from folds as a version named by
       kind 1 or 2 is, so a probe or request for room that started right after the report could fold Y's copy
       before the squash landed.
     - fixed. A version named by a report of any kind is guarded from head folds while it is active. No commit of a
       reported version takes effect, so Y stays active and guarded until its squash removes the copy.
     - ``+test=probes``, case ``o1_overflow_report_commit``. A first trial finds the pulse 11 cycles after the
       head's store, and the commit of X then comes 5 to 14 cycles after the store, followed by a probe of a copy
       of Y, a miss of a younger version that asks for room, or a probe and a miss of Y. Y is reported with the
       commit 4 cycles before to 3 cycles after the pulse, its copies are dropped without data, and after its
       squash no byte of Y is in the cache or in L2, at four, six and eight buffers.
   * - O2
     - A probe sorts the copy of the oldest speculative version Y for a drop. If the core commits the head and then Y
       before the drop's tag write, Y is committed when its copy is dropped, and the later squash leaves Y
       committed without those stores. A race case run before the fix lost the committed store at commit distances
       of 2 to 5 cycles from the probe.
     - fixed. Each report is checked against the table and the commit port before its pulse, a job whose check
       fails looks again and a miss replays, and a commit in the pulse cycle of a report naming its version is
       ignored. A dropped copy therefore never belongs to a committed version. The bench then found that the check
       of a miss did not see a squash of the named version presented one to three cycles before the pulse. The
       specification's check names the registered commands, and the RTL now checks the registered squash. A squash
       in the S3 cycle leaves the report, which the core ignores (Maluku-L1D Interface, section Load-store port and
       versions).
     - ``+test=probes``, cases ``commit_race`` and ``commit_in_report_cycle``. A first trial finds the pulse, and
       the commits then come at every distance up to 3 cycles past it, which meets the pulse at four, six and eight
       buffers. ``+test=directed``, case ``o2_miss_check_replay``, finds the kind 2 pulse of a miss 4 cycles after
       its acceptance. A commit of the named version 1 to 3 cycles before the pulse makes the miss answer hit low
       with no report and no request, and the next head then takes the line without a report, at four, six and
       eight buffers. A squash of that version 2 or 3 cycles before the pulse also makes the miss replay, and the
       head then takes the line without a report, while a squash 1 cycle before the pulse or later leaves the report
       at the pulse. No store of the squashed version is then read or reaches L2, at four, six and eight buffers.
   * - O3
     - The message model sends a miss's request only after its dirty victim's write-back has entered ``l2_wb``, and
       the RTL sends the request at the miss.
     - harmless, no change. The request and the write-back are for different lines. The fill installs only after
       the eviction has read the victim, a probe of the victim waits for the eviction, and a miss to the victim
       replays while its write-back is out.
     - message model with ``REQUEST_AT_MISS``: runs ``message-versions-request-at-miss``,
       ``message-sets-request-at-miss`` and ``message-buffers-request-at-miss`` pass. Only the last reaches the
       RTL's order within its bound, and variants ``fill-after-eviction`` and ``probe-after-install`` fail there.
   * - O4
     - A probe of a line whose write-back is in flight or awaits its acknowledgment is allowed, and the block answers
       it without data. The testbench's L2 never sent such a probe.
     - covered, no change. The write-back leaves first, and the answer has no data and says the line is not kept.
     - ``+test=probes``, case ``o4_probe_behind_writeback`` (both probe kinds at the miss response, also behind a
       sweep, with the header held, after each beat, at the last beat, while the acknowledgment is held and at the
       acknowledgment), passing at four, six and eight buffers. Every run checks the answer to each probe of a
       written-back line.

Points found after release 1.0
==============================

A reading of the released RTL against the specification and the interface found two points. Both are closed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - P1
     - After a core reset, ``l2_probe_ready`` rose one cycle before ``lsu_req_ready`` and ``l2_fill_ready``. It was
       combinational on the copy engine's active flag, while the other two are registered from that flag. The
       specification (Ports in reset) and the interface (Resets at the ports) have all three rise together, 66
       cycles after ``core_rst_n`` rises. The bench's new check of the readies failed in every run on the released
       RTL, with ``l2_probe_ready`` high at the 66th ``core_clk`` edge after the release instead of the 67th, after
       the first reset and after each of the 33 later core resets of the resets run.
     - fixed in the RTL, so that the port agrees with the interface that the integrator already holds. One
       register follows the active flag, and ``l2_probe_ready`` is taken from it, so the probe channel opens at the
       edge at which the other two readies rise. The change costs one register and no gate.
     - every run: after every release of ``core_rst_n`` the three readies must rise exactly at the 67th rising edge
       of ``core_clk``, none earlier, and fall at the first edge after the assertion, at four, six and eight
       buffers.
   * - P2
     - A violation-log entry made in the one to four core cycles after a fabric reset ends, before the fabric
       side's own synchronizer releases, was kept and later read, while the specification (Resets, and A reset of
       one domain alone) said that an entry made while either side is in reset is dropped.
     - specified, no change to the RTL. The log takes entries as the core domain sees the two resets: an event
       whose pulse comes in the cycle that starts at the second rising ``core_clk`` edge after ``fabric_rst_n``
       rises, or later, is logged, and an earlier one is dropped without setting the overflow flag (Maluku-L1D
       Specification, section Resets, and Maluku-L1D Interface, section Registers and resets). Holding the write
       side until the fabric side releases would add a synchronizer of that release into the core domain, and
       would drop real violations that the core has already been told of.
     - ``+test=resets``, case ``log_push_at_fabric_release``: kind 2 reports are placed at each ``core_clk`` edge
       from one before to four after the core side's release of a fabric reset alone, and a pair across that
       release. The log is read back through ``LOG`` and must hold exactly the entries from the release edge on,
       with ``LOG_OVERFLOW`` clear. Copies of the RTL whose write side leaves reset one edge early or one edge late
       each fail only this case.

Points found after release 1.1
==============================

A reading of the released RTL against the interface found one point. Its fix was made in the metal layers of release
1.1 for release 1.2, with spare cells, and is part of the RTL from release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - P3
     - IDs went on being released after ``SWEEP_EN`` was cleared, while the interface (Registers, Fields) and the
       specification (Sweeper and ID release) say that no ID is released while it is 0. The core-side register
       reached only the copy engine, which stops new sweeper passes, and the version table released every ID that a
       finished pass had swept. After a core reset, with ``SWEEP_EN`` written 0, IDs 0 to 19 started and committed,
       ``SWEEP_EN`` written 1 so that one pass swept all twenty, and ``SWEEP_EN`` written 0 again when
       ``version_free[0]`` rose, the release 1.1 RTL released IDs 15 to 19 at the five edges after the core
       register had taken the 0, and 146 checks of the new case failed.
     - fixed. The release condition of the tail ID takes ``SWEEP_EN`` as one more term. Release 1.2 made it in the
       metal layers (an OR of the inverted release and the inverted ``SWEEP_EN`` in a spare ``AO222x2``, with a
       spare ``BUFx4`` as repeater), and from release 1.5 it is in the RTL of every level. The interface now gives the exact
       edge at which a ``CONFIG`` write reaches the core (the third ``core_clk`` edge after the ``fabric_clk`` edge
       that ends its data phase), and the specification that a release can still happen at that edge and at none
       after it.
     - ``+test=ahb``, case ``sweep_hold_release``: nine trials of 20 IDs clear ``SWEEP_EN`` before the first
       release of a swept run, at it and inside it, from both phases of the clocks, check ``version_free`` edge by
       edge against the model's ``SWEEP_EN``, and check that the held IDs leave in ring order from the first edge
       after ``SWEEP_EN`` returns, while starts, loads, stores and a logged store conflict work during the hold.
       It fails on the release 1.1 RTL and passes on the ECO's RTL and on the ECO's routed netlist by the
       equivalence proofs.

Review of the 1.1 GHz grade plan
================================

The plan of a faster grade of the block (``core_clk`` at 0.909 ns, ``fabric_clk`` kept at 2.5 ns) freezes the
testbench byte for byte during its closure work. A reading of the bench, the ECO's bench patch, the constraints and
the own checks against that plan found the points below. G1 to G4 are closed before the bench is frozen. The
failing lines come from release 1.2 (commit a98a367) at ``+period_ns=0.909``, and the covering runs are b19 (the
bench at four core periods) and t19 (the period setting and the rebuild at 1.0 GHz). G5 and G6 come from the grade's
own layout, run g1.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - G1
     - The bench derived the fabric clock as 2.5 core periods, so at 0.909 ns it ran at 2.27 ns, and sign-off's
       bench item failed: ``fabric_clk: period_ns is 2.5; the runs applied 2.272 ns``. Half periods were also
       rounded to the 1 ps time step, so 0.909 ns was simulated as 0.910 ns.
     - fixed. Each clock runs from its own period in whole picoseconds, the fabric clock at 2.5 ns whatever the
       core period (``+fabric_period_ns`` can change it), with its first rising edge at 1.62 ns as before. A period
       that is not a positive whole number of picoseconds, or a ratio of the clocks that the bench cannot serve,
       fails the run at once.
     - ``make bench-periods`` (run b19): every run passes at 0.8, 0.909, 1.0 and 1.25 ns on the RTL and on the
       ECO's copy at four, six and eight line buffers. Sign-off's bench item passes on copies whose ``design.json``
       gives 0.909 ns, with both clocks applied at their stated periods.
   * - G2
     - The ECO's bench patch turned the time of a ``CONFIG`` write into a cycle number as a multiple of the nominal
       period. Against the simulated clock it drifted by a cycle every 0.9 us, so in ``+test=ahb`` the aimed writes
       landed 12 to 25 edges early (``CONFIG write ended at 11263776, not at 11261542``), no trial cleared
       ``SWEEP_EN`` at or before a run's first release, and ``sweep_hold_release`` failed for the bench's own
       reason.
     - fixed. Every rising ``core_clk`` edge is recorded, and cycle numbers are counted on the recorded edges. The
       aimed trials choose the enabling edge and a delay of the sweeper's pass, and land exactly at every period
       run. No other conversion of a time into a cycle number is left in the bench or the model.
     - ``+test=ahb`` on the ECO's copy, cases ``sweep_hold_release`` and ``config_edge_coincident`` (a write whose
       last ``fabric_clk`` edge falls on a ``core_clk`` edge, made at 0.909 ns, where the clocks share an edge every
       10 ns), at the four periods of run b19
   * - G3
     - The bench held its resets for 40 core cycles, 36.4 ns at 0.909 ns, under the specification's minimum of
       32 ``core_clk`` and 16 ``fabric_clk`` cycles, whichever is longer (40 ns). The bench had no check of the
       length. With one added, every run at 0.909 ns fails (``core_rst_n held low for 36.360 ns, under the minimum
       of 40.000 ns``). A reset timed from a fabric edge could also meet a ``core_clk`` edge as the clocks drift.
     - fixed. Every minimum-length reset follows the stated rule from both periods, a check fails any shorter one,
       and each run prints the minimum with its shortest and longest pulse. A reset edge within 10 ps of a rising
       edge of either clock is moved past it. The trials of a reset in each cycle of a crossing span their windows
       in fabric cycles. The reset X-check bench takes the period and applies the same rule.
     - run b19 at every period (``reset lengths:`` line of each run); ``make reset-xcheck`` at 0.909 ns
   * - G4
     - The constraints set the core period and the three crossing and reset bounds as 1000 ps literals. The
       hand-off wrote its SDC and models from those files and checked them against the same files, so a faster
       grade's hand-off would have carried a 1.0 ns clock and passed. The power modes, the reset X-check, the scan
       shift and ``make bench`` fixed 1.0 ns as well.
     - fixed. The core clock's functional period is a setting of each sign-off configuration
       (``CORE_FUNC_PERIOD_PS`` in the ``vars`` of its modes). The constraints read it and stop without it, the
       crossings are bounded by one core period, and make passes it to synthesis, the layout stages, the hand-off,
       the power modes and every own bench. The hand-off SDC check compares the clocks as the timer reads them with
       the configuration's period and the limits.
     - run t19: rebuilt from an empty build folder, the netlist and both final DEFs equal run s16's. The hand-off
       bad input ``check-handoff-bad-sdc-grade`` (an SDC with a 909 ps ``core_clk``) fails on both layouts. A
       placement at 0.909 ns carries the period through every stage.
   * - G5
     - At 0.909 ns the east-edge input paths, about 180 ps of hold buffers and 160 ps of logic, exceed the
       roughly 300 ps that the budget leaves, and the 16.5 ps of hold margin at FF shrinks as SLVT cells are added.
     - closed without a change to the RTL. On the grade's layout each east-edge data input carries one hold cell
       (about 49 ps), since the tree clocks the beat registers 51 ps before the mean arrival that the budgets count
       from. The worst data input keeps 27.2 ps of setup at SS and the worst east-edge hold path 23.3 ps at FF.
       Hold at FF is 16.1 ps in both modes with 20.5% SLVT.
     - run g1 (the grade's sign-off): ``l2_fill_data[105]`` setup +27.2 ps at SS, ``l2_fill_data[71]`` hold
       +23.3 ps at FF, read on its layout and parasitics (record of the grade's closure)
   * - G6
     - New, found in run g1. ``l2_wb_ready`` enables the clock gate of the write-back beat, which the tree clocks
       184 ps before the registers' mean arrival, so the gate's check loses that much of the 550 ps budget. At
       909 ps the path keeps 8.6 ps at SS and is the grade's worst setup path.
     - open, no change. The margin is thin, not negative. Moving the gate later in the tree, or registering
       ``l2_wb_ready``, which changes a port's cycle, is left to a later release. In release 1.5's layout the
       grade's worst setup path is ``l2_fill_valid`` into the fill beat's clock gate, with 28.3 ps.
     - run g1 (sign-off's slack item, ``setup_slack_func_SS_ns`` 0.008608); run r31 (0.028259)

Review of the tall-slot derivative plan
=======================================

The plan of a derivative for a slot 1.2 times as tall as it is wide was read against the requirements, the figures of
release 1.1 and the macro views, and its geometry, trunk and grid were recomputed. Nothing was run for that reading.
T1 to T3 were taken into the plan before the first placement, and the covering runs are f1 to f3 (the candidate
floorplans) and d1 (the derivative's sign-off). T4 and T5 come from those runs.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - T1
     - Release 1.1's trunk took 106.9 ps of the 316.7 ps insertion over 152.6 um. In the tall slot a data macro at
       the south-west corner pushes the first trunk buffer about 20 um from the pin, and the trunk to the band's
       centre is 178 to 200 um. On the same layers the trunk adds about 30 ps and leaves about 2 ps under 350 ps.
     - fixed. The south-west corner holds no macro, and the first trunk buffer stands beside the pin. The nets above
       the leaves, the trunk among them, route on M6 and M7, and the trunk's budget is in the specification. The
       trunk reaches the end buffer's output at 123.7 ps, 17.6 ps more than release 1.1's, and the insertion delay
       is 341.3 ps, 8.7 ps under the limit.
     - the project's skew and insertion script at SS: 336.6 ps (f1), 337.1 ps (f2), 341.3 ps and 40.6 ps of skew
       on the derivative's layout (f3, d1)
   * - T2
     - With M8 only on the bump rows, the northern 40 um of the die above the last row (y = 175 um) are fed by
       vertical M7 and M5 runs of up to 40 um, about 13 mV on the north macro row by itself, 3.3% in all against
       2.4% at the workload's power.
     - fixed. Two M8 pairs cross that strip at y = 197.4 um, joined to every M9 column, so that no M7 run to an M8
       strap is longer than about 22 um. The metadata macros stay out of the strip.
     - sign-off's drop on each candidate: the strip drops 1.36 to 1.53% (f1, f2, f3), and the block 1.44% on VDD
       and 1.91% on VSS (d1)
   * - T3
     - With two facing pairs a row, the outer macros abut the side edges, so the load-store and L2 pins meet
       placeable logic over only about 46 um of each side edge, and the plan counted four channels a row where a row
       of two pairs has two.
     - fixed. Strips 25 um wide along the west and east edges hold no macro, the side pins spread over 213.6 um,
       and each row has two channels of 32.28 um.
     - the project's floorplan check (strips, pin edges and orientations on every configuration, 8,264 checks on
       d1) and the port groups' placed timing (record of the tall-slot floorplan)
   * - T4
     - New, found in run f1. The trunk is planned to end at the band's centre, which the tag macro covers, so
       legalization moves the end buffer to the tag's east edge, about 19 um east of the centre.
     - accepted, no change. The end buffer stands beside the line buffers' registers, the largest group of sinks,
       and the skew is 40.6 ps. The specification gives the buffer's place.
     - the trunk's placed position in f1 and f3, and the skew of d1
   * - T5
     - New, found in run f1. Centred in the band, the metadata macros lay 15 um from the M8 straps of the bump row
       at y = 125 um and carried the deepest drop of the block on both rails, 2.30% on VSS against 2.4%.
     - fixed. The metadata macros stand against the band's northern edge, under those straps, and the band's drop
       is 1.44% on VDD and 1.91% on VSS. The move cost 4.7 ps of insertion delay.
     - sign-off's drop of f1 and f3 (record of the tall-slot floorplan) and of d1

Points found after release 1.4
==============================

Five faults of the released function were found at the ports. Each is mended in the RTL, and every level of
release 1.5 is laid out anew from it. Each test fails on the RTL of release 1.4 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - P4
     - With ``l2_wb_ready`` low, a probe of a clean line is answered header only, and a second probe waits in the
       probe register. The header-only answer loads buffer 0 in the last held slot of its job, the cycle in which
       the engine chooses its next job, and the buffer's idle flag was registered, so the second probe's job
       started and loaded its own answer over the first while that was still valid and not taken. The first
       answer was lost and ``l2_wb_op`` and the beat changed under valid.
     - fixed. The buffer is not idle in the cycle of a start, for probes and for dirty victims alike.
     - ``+test=probes``, case ``probes_behind_wb_stall``: two and three probes of clean and absent lines behind a
       stalled ``l2_wb``. On the release 1.4 RTL the RTL's assertion "write-back buffer started while busy" stops
       the run, and with the stop ignored the bench reports ``l2_wb`` changing before acceptance and probes never
       answered.
   * - P5
     - A store to a shared line U, accepted one cycle after a miss of its set that reserves U's way as its victim,
       sent an upgrade of U and reserved the same way. The upgrade's reply installed U over the missed line N,
       which left with no write-back and no report, and read bits set on N by a speculative version stayed with U.
     - fixed. The upgrade of a store in S2 is gated by the same check of a miss in the same set in S3 as the rest
       of the store path, so the store replays as the specification's replay rule says.
     - ``+test=directed``, case ``store_beside_set_miss``, with the store by the head and by a speculative
       version that also reads N. The spacing of one cycle alone is tested.
   * - P6
     - Three first stores of one version, to lines held exclusive, accepted in consecutive cycles: the third found
       the two-entry pending-allocation table full and was answered with no effect, 20 of 48 stores in runs of
       three to five. The ready rule counted store-queue entries but not allocations.
     - fixed. The ready rule also counts the pending allocations and the stores that may still need one (Maluku-L1D
       Specification, section Held slots), so a store in S2 always finds an entry, and an assertion checks it. The
       first form of the rule cost back-to-back stores port cycles (point P9).
     - ``+test=directed``, case ``first_stores_back_to_back`` (runs of three to five stores by the head and by a
       speculative version, with and without every fill buffer busy), and case ``r3_allocation_table_full``,
       which now requires that every store take effect
   * - P7
     - Under full load the sweeper took the port every 32 cycles counted from the start of its previous job, 25
       free cycles between jobs, while the specification gives 32 cycles without a sweeper job.
     - fixed. The wait counter stays at zero while a sweeper job runs, so a job comes every 39 cycles and a pass
       takes 2,048 cycles plus its jobs.
     - ``+test=directed``, case ``sweep_pacing_full_load``: every gap between jobs under a load of the head in
       every cycle is 32 cycles, and the ID is released 2,499 cycles after its commit
   * - P8
     - One assertion of ``core_rst_n`` reached the fabric end of the ``CONFIG`` handshake and the AHB port's
       register that gives ``CORE_IN_RESET`` by two paths. When the register's path was the slower one at an edge,
       a waiting ``CONFIG`` write completed OKAY into a handshake held in reset and was lost without an ERROR.
     - fixed. The fabric end of the crossings is cleared from that register, one edge after it is set, so the two
       cannot take the reset in the other order.
     - ``make config-reset-check``: the AHB port, the configuration crossing, the log and the synchronizers wired
       as in the block, with 100 ps on either path or none, and the fall of ``core_rst_n`` swept in 5 ps steps over
       the handshake of two writes at two clock phases. On the release 1.4 RTL 20 of 500 points fail with the
       register's path late.

Points found after release 1.5
==============================

One fault of the released function was found at the port. It is mended in the RTL, and every level of release 1.6
is laid out anew from it. Its test fails on the RTL of release 1.5 and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - P9
     - Release 1.5's ready rule allowed one pending allocation, store in S1 or S2 and accepted store in all, since
       the table had two entries and a store's need for a copy is known only in S2. Two stores in consecutive cycles
       closed the port for two cycles and two stores two cycles apart for one, also into existing copies: 96
       accesses in groups of two stores and six loads were refused 48 cycles against 24 drains.
     - fixed. The table has four entries, and the rule allows three pending allocations, stores in S1 and S2 and
       accepted stores (Maluku-L1D Specification, section Held slots). The count stays on registers.
     - ``+test=directed``, case ``store_hits_refused_cycles``: runs of 96 accesses of the head into its own copies
       (two stores and six loads, stores only, two stores one and two loads apart), whose refused cycles must equal
       the drains' held slots

Points found after release 1.6
==============================

One gap of the bench was found at the AHB port. The RTL is unchanged, and the new case passes on it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 34 24

   * - ID
     - Case
     - Status and change
     - Covered by
   * - P10
     - The bench never drove an address phase that the port must ignore: ``ahb_hsel`` low with NONSEQ, IDLE or BUSY
       with ``ahb_hsel`` high, or ``ahb_hready`` low while another slave's data phase waits. A port that took a
       transfer on ``ahb_hsel`` alone, or without ``ahb_hready``, passed every run.
     - no RTL change. The bench has a second slave on the fabric bus, whose data phase can insert wait states and
       drives ``ahb_hready`` (Maluku-L1D Interface, section Transfers).
     - ``+test=ahb``, case ``ahb_transfer_start``: writes and reads of the block's offsets to the second slave, with
       IDLE and BUSY, and held in wait states, none taken; SEQ beats served as NONSEQ
