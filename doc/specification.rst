=========================
Maluku-L1D Specification
=========================

Maluku-L1D is the level-one data cache of a speculative-thread server core. It holds 32 KiB in 64 sets of eight
ways with 64-byte lines, accepts one load or store per cycle from the load-store unit, and keeps a separate copy of a
line for every speculative version that writes it. Versions are the core's speculative threads, named by a 6-bit ID.
The block is one flat level, ``maluku_l1d``, in ASAP7 at 1.0 GHz, with 13 SRAM macros and 55,522 placed standard
cells at ``LINE_BUFFERS`` = 4, 784 of them spare cells (release 1.1, runs s13 and s14), against a first estimate of
about 48,000 (see Cell count). Its only parameter is ``LINE_BUFFERS``, the number of full-line buffers toward L2
(see Line buffers). Release 1.3 adds a faster grade of the same function, ``maluku_l1d_1100``, laid out anew for
``core_clk`` at 909 ps (see Speed grade at 1.1 GHz).

The ports, registers and message encodings are given in the Maluku-L1D Interface document. This document gives the
behaviour behind them, the pipeline, and the physical plan.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Lookup pipeline
     - ``l1d_lookup``
     - stage registers, tag compare, way choice per 64-bit word, store merge, bypasses
   * - Conflict detector
     - ``l1d_conflict``
     - read-bit and reader checks of stores, store-conflict log entries
   * - Version state table
     - ``l1d_version_table``
     - 64 entries in flip-flops, head and tail, visibility vector, ID release
   * - Copy engine
     - ``l1d_copy_engine``
     - held-slot scheduling, copy allocation, victim choice, folds, drops, probes, the sweeper
   * - Store queue
     - ``l1d_store_queue``
     - eight merged store words waiting for a data macro write
   * - Line buffers
     - ``l1d_line_buffers``
     - ``LINE_BUFFERS`` line buffers and the four L2 channels
   * - AHB port
     - ``l1d_ahb_port``, ``l1d_log_fifo``, ``l1d_config_sync``
     - AHB-Lite slave, registers, violation log and its crossing, configuration crossing

The RTL instantiates the macros only through the wrappers ``l1d_data_ram``, ``l1d_tag_ram`` and ``l1d_meta_ram``,
the clock gates through ``l1d_clock_gate`` (an ICG cell, ``ICGx1_ASAP7_75t_R``, with ``SE`` driven by ``scan_en``),
and synchronizers through ``l1d_sync`` and ``l1d_reset_sync``.

Address and storage
===================

A 40-bit physical address is split as follows. Bits 3 to 0 are ignored, since an access moves one aligned
128-bit word.

==================  ==========  ========================================================
Field               Bits        Use
==================  ==========  ========================================================
tag                 39:12       28-bit tag, compared per way
set                 11:6        row address of all macros
word                5:4         128-bit word of the line, low address bits of a data macro
==================  ==========  ========================================================

Speculative tracking works on 64-bit words. Word ``k`` of a line (0 to 7) is ``{word, half}``, where half 0 is
data bits 63:0 and half 1 is data bits 127:64 of the 128-bit word, so an access covers words ``2*word`` and
``2*word+1``.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Array
     - Macro
     - Count
     - Row
   * - Data
     - ``fakeram_256x128``
     - 8
     - one macro per way, address ``{set, word}``, one 128-bit word per row
   * - Tag
     - ``fakeram7_64x256``
     - 1
     - one row per set, 32 bits per way
   * - Version
     - ``fakeregfile_64x64``
     - 1
     - one row per set, 8 bits per way
   * - Reader
     - ``fakeregfile_64x64``
     - 1
     - one row per set, 8 bits per way
   * - Read bits
     - ``fakeregfile_64x64``
     - 1
     - one row per set, 8 bits per way, one bit per 64-bit word
   * - Write bits
     - ``fakeregfile_64x64``
     - 1
     - one row per set, 8 bits per way, one bit per 64-bit word

Way ``w`` uses bits ``[32w+31:32w]`` of a tag row and bits ``[8w+7:8w]`` of a metadata row.

============  =======  ==================================================================
Row           Bits     Field
============  =======  ==================================================================
tag           27:0     tag (address bits 39:12)
tag           29:28    coherence state: 0 invalid, 1 shared, 2 exclusive, 3 not used
tag           31:30    zero
version       5:0      owner version of a copy
version       6        speculative (1 for a copy, 0 for the committed line)
version       7        dirty, meaningful for the committed line only
reader        5:0      youngest version that read a word of the way
reader        7:6      zero
read bits     7:0      bit ``k`` set when word ``k`` was read through this way
write bits    7:0      bit ``k`` set when the copy holds word ``k``, meaningful for copies only
============  =======  ==================================================================

The data and tag macros are single-port and have no write mask. Read data is available in the cycle after the edge
that samples the address, and the output holds its value while ``ce_in`` is low. The four metadata macros are 1R1W
with a bit mask. Both of their clocks are tied to ``core_clk``. A read and a write of the same row at one edge return
the old row, so the pipeline merges recent writes itself (see Bypasses).

Because the tag macro has no mask, every tag update is a read of the row in one held slot and a write of the whole
row in the next held slot, with no other tag operation between them.

The kit has no usable behavioural model of the tag and metadata macros, and its model of the data macro ORs the
written data into the row, so the project simulates its own models with the kit's exact pins. In these models a write
also returns the row's old contents, the outputs hold while ``ce_in`` or ``ren_in`` is low, and the contents after
power-up are undefined.

Versions
========

States and commands
-------------------

Every ID is in one of four states: free, active, committed or squashed. After a core reset all IDs are free, the
tail is 0 and no ID is active. The core changes states with three commands on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Effect
   * - start ``id``
     - free to active. A start of an ID that is not free is ignored.
   * - commit ``id``
     - active to committed, only if ``id`` is the head and no report names ``id`` in the cycle of the command (see
       Violations). Otherwise the command is ignored.
   * - squash ``id``
     - every active ID whose age is at least that of ``id`` becomes squashed, whether ``id`` itself is active or not

A command presented in cycle *t* is registered at the end of *t* and changes the table at the end of cycle *t+1*. An
access accepted in cycle *t* therefore sees the table before the command, and an access accepted in cycle *t+1* or
later sees it after. Commands of different kinds in one cycle are applied in the order start, commit, squash, so a
start and a commit of the same ID in one cycle take effect only when no ID was active before. Commands are ignored
while the core is in reset, and are taken from the first cycle of the reset sweep, which starts at the second rising
edge of ``core_clk`` after ``core_rst_n`` rises.

The core must keep these rules, and the block's behaviour is not defined when one is broken:

* IDs are started in ring order, beginning with ID 0 after a core reset, and only an ID that ``version_free`` shows
  is started.
* The head is never squashed, so a squash names an ID younger than the head. The one exception is a version named by
  ``version_violation_id``, which is squashed even when a commit in flight has made it the head (see Violations).
* When the commit of version ``x``, or a squash that takes ``x`` (a squash of ``x`` or of an older version), is
  presented in cycle *t*, no access of ``x`` is accepted after cycle *t+1*.
* After each violation report the core keeps the rules given in the section Violations.

Ring and ages
-------------

The age of ID ``x`` is ``age(x) = (x - tail) mod 64``, and a larger age is younger. The head is the active ID of
smallest age, and the oldest speculative version is the active ID of second smallest age. Committed copies that are
not yet folded keep their order among themselves and stay older than all live versions, because the tail does not
pass them until they are gone. No comparison uses the raw ID.

The visibility vector of an access by version ``W`` is computed in S1 from the table and the tail:

``vis[x] = committed(x) or (active(x) and age(x) <= age(W))``

Squashed and free IDs are not visible.

Loads and way choice
--------------------

A line is present when one way holds its tag with a state other than invalid and the speculative bit clear. This
way is the committed line. Any other way with the same tag, a valid state and the speculative bit set is a copy, and
a version has at most one copy of a line.

For each 64-bit word ``k`` that an access by ``W`` touches, the serving way is the youngest copy (largest owner age)
whose owner is visible to ``W`` and whose write bit ``k`` is set. If there is no such copy, the committed line serves
the word. A load hits when the committed line is present, and each 64-bit half of the returned data comes from its
own serving way. A load miss returns hit low and data zero.

Read bits and the reader
------------------------

A load by a version that is not the head sets read bit ``k`` of the serving way of both words it returns, and raises
that way's reader field to ``W`` when the way's read bits were all clear or ``W`` is younger than the recorded
reader. Loads by the head set no read bits and leave the reader unchanged, since the head cannot be violated.

The reader field records only the youngest reader. A rule that cannot tell which older readers exist resolves
toward a violation, because a false violation costs the core a squash while a missed one corrupts a thread.

Stores and copies
-----------------

A store by version ``X`` needs the committed line in state exclusive, dirty or not. Every store, including one of the
head, writes ``X``'s copy of the line. If ``X`` has no copy, the copy engine gives it a way (see Copies and overflow).
The merged 128-bit word is formed per 64-bit half:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mask bytes of the half
     - Result
   * - none set
     - the half keeps the copy's current data, and its write bit is unchanged
   * - all eight set
     - the store's bytes, and the write bit is set
   * - some set
     - the store's bytes over the data that ``X`` would load for this word, and the write bit is set. The way that
       supplied the other bytes is marked as a load by ``X`` would mark it, so nothing is marked for the head.

A new copy starts with owner ``X``, speculative bit set, dirty clear, reader and read bits clear, and the write bits
of the halves that the store touched. The merged word enters the store queue (see Store queue) and does not write a
data macro from the pipeline.

Conflict rule
-------------

Before its own effect, a store by ``X`` to word ``k`` of line ``L`` is a violation when some valid way ``w`` with tag
``L`` has read bit ``k`` set, ``age(reader[w]) > age(X)``, and ``w`` is the committed line or
``age(owner[w]) <= age(X)``. The check is made for both words of the access whose mask bytes are not all clear. It is
also made for a store of a version that is no longer active. A store with a violation is still performed and answers
with hit and violation high. The core is expected to squash the versions younger than ``X``. A store that is not
performed reports no violation, since its replay checks again.

Commit and fold
---------------

A commit changes only the table. The copies of a committed version are folded into the committed line lazily, when a
probe, a need for room, or the sweeper reaches them. Copies of the head are folded in the same way when a probe or a
need for room reaches them, because the head is not speculative. Committed copies of a line are folded oldest first,
and then the copy of the head.

A fold takes its held slots in fixed positions. Slots 1 to 4 read the copy way and the committed way at 128-bit words
0 to 3, and slots 5 to 8 write the merged words into the committed way in the same order. A word whose write bits are
both clear is neither read nor written, and its slots pass unused. Each 64-bit half of a merged word comes from the
copy if its write bit is set, and from the committed way otherwise, so a fold does not overwrite a half that the copy
did not write. Slot 9 reads the tag row, and slot 10 writes it with the copy invalid while the metadata write ORs the
copy's read bits into the committed line, raises the committed line's reader to the younger of the two, and sets its
dirty bit.

Before a fold starts, the store queue is drained and no store is in S1 to S3. A fold writes only into a line held E
or M. This always holds, because a copy only exists over such a line (see Coherence).

Because the head is never squashed, a folded store of the head is final. A version named by a report is the
exception. While it is active its copies are not folded as head copies, so its squash removes all of its stores (see
Violations).

Squash
------

A squash changes only the table. Copies of squashed versions are invisible to accesses accepted from the cycle
after the command, and are reclaimed later, either as immediately free ways for a new copy or fill, or by the
sweeper. A store of a squashed version that is still in the pipeline completes into its copy, which stays invisible.

Sweeper and ID release
----------------------

The table keeps no count of the ways that each ID owns. The sweeper replaces such counts. It runs while some ID awaits
release and ``SWEEP_EN`` is 1, and walks sets 0 to 63 in order, one pass at a time. The job for a set starts in a
cycle in which ``lsu_req_valid`` is low, or after 32 cycles without a sweeper job, so a pass ends even under full
load. For each set the sweeper repeats a lookup and one action until no action is left. The actions, in order of
preference, are:

* drop the copies of squashed versions, also in ways that a fill has reserved as its victim,
* fold the oldest copy of a committed version,
* clear the read bits and reader of ways whose reader is neither active nor squashed,
* rewrite a reader that names a squashed version to the youngest live version, or clear the read bits and reader
  when no version is live.

No ID is released while ``SWEEP_EN`` is 0. After a write that clears it, an ID can still be released at the
``core_clk`` edge at which the core register takes the value (see the Maluku-L1D Interface, section Transfers), and
none is released from the next edge on.

The tail passes ID ``x``, which becomes free and shows in ``version_free``, when all of these hold:

* ``x`` is committed or squashed,
* a complete sweeper pass has started and finished after ``x`` entered that state,
* no store-queue entry holds data of ``x``, no pending allocation belongs to ``x``, and no access of ``x`` is in S1
  to S3, each checked one cycle earlier.

The last condition is taken from a register, so it is one cycle old. This is safe because a whole sweeper pass lies
between the retirement of ``x`` and its release, and no access of ``x`` is accepted that late.

At most one ID is released per cycle, in ring order, and ``version_free`` shows it from the next cycle. With the port
busy in every cycle a pass takes at least 64 x 32 = 2,048 cycles plus its jobs, so an ID can wait for up to two
passes.

Violations
----------

A store conflict is answered on the load-store port. The other three events are found by the copy engine and
reported on ``version_violation_valid`` and ``version_violation_id``. Each event is also pushed into the violation
log with its kind, the version reported, the set and the low 16 bits of a tag.

.. list-table::
   :header-rows: 1
   :widths: 16 6 44 34

   * - Event
     - Kind
     - Version reported
     - Tag in the log
   * - store conflict
     - 0
     - the storing version, logged only while ``LOG_STORES`` is 1
     - the stored line
   * - probe
     - 1
     - the oldest speculative version
     - the probed line
   * - eviction
     - 2
     - the oldest speculative version, at the miss or request for room that chooses the victim
     - at a miss, the missing line, and at a request for room, the evicted line
   * - overflow
     - 3
     - the owner of the youngest live copy in the set, whose copy is kept
     - the line of that copy

An invalidating probe reports when it drops a copy of a live speculative version or takes a line whose read bits
name one. A downgrade keeps the line with its read bits, and an upgrade keeps the metadata, so a downgrade reports
only when it drops such a copy. No probe reports while no version other than the head is active.

A report of the copy engine pulses in the cycle after its job's decision, and a report of a miss in the cycle after
the miss leaves S3, so the pulse comes before the drop or eviction that needs it. Every report names a version that
is active and has had no commit presented before the pulse. The engine's decision, or S2 and S3 for a miss,
checks this against the table, the registered commit and squash, and the commit port. When the check fails, because a
commit or squash of the named version came after the ways were sorted, no report is made, and the engine's job looks
again (see Jobs) or the miss replays. A squash presented in the cycle of the engine's decision, or of S3 for a miss,
is not seen by the check. The report is then made, and the core ignores it, since it has already squashed the
version.

A commit presented in the pulse cycle of a report that names the same version is ignored, because the core can
present it before it sees the pulse. With the check and the core's rules below, no reported version is ever
committed, so its squash removes all of its stores. A commit of an older version can still make the reported version
the head before the squash. While a version named by a report of any kind is active, its copies are not folded as
head copies, and a probe that drops one of them names that version again unless it names an older one.

The kind is carried only by the log, so the core cannot tell the kinds apart at its ports and treats every report
alike. After a pulse naming version ``x`` the core must keep these rules:

* It squashes ``x``, which squashes all younger versions with it, also when ``x`` has become the head. The squash has
  no deadline.
* From the cycle after the pulse until it presents the squash, it presents no commit of ``x``.
* It ignores the report when it has already squashed ``x``. A second squash of ``x`` would squash every active
  version younger than ``x``, and by then the head can be among them.

Until the squash lands, the copies of ``x`` stay in their ways, so a head whose request for room led to a kind 3
report replays.

An event that finds the log full is not logged and sets the overflow flag.

Copies and overflow
===================

Line buffers
------------

Buffer 0 is kept for write-backs and probe answers. Fills use buffers 1 to ``LINE_BUFFERS`` - 1, so at most
``LINE_BUFFERS`` - 1 fills are in flight. Stores merge in the store queue and a fold needs only a 128-bit register in
the copy engine, so no buffer is kept for stores or folds. This replaces the buffer for store merging and folds
that the plan had before the second review.

The default of ``LINE_BUFFERS``, given in the Maluku-L1D Interface, section Parameter, is the smallest legal value.
It is the count nearest the planned number of placed cells, because the block with six buffers placed 55,336 cells.

Fill victims
------------

A miss that starts a fill chooses its victim way in S3 and reserves it in the buffer. The ways are sorted into
classes in S2, and the victim is the lowest way of the first class that is not empty:

#. an invalid way,
#. a copy of a squashed version,
#. a clean committed line without copies,
#. a dirty committed line without copies, if buffer 0 is free for its eviction.

A committed line counts as having copies when a copy of a version that is not squashed, in another way of the set,
matches the low 12 bits of its tag. The match is conservative, since a copy of another line with the same low tag
bits also protects the line, and it saves a 28-bit compare per pair of ways. A line whose read bits name a live
speculative version is a victim only for a miss of the head, and the miss then reports the oldest speculative
version (kind 2). A load of another version replays while its line is a reserved victim, so no read bits are added
after the choice. A way reserved by a fill, an upgrade or a pending allocation is not chosen. If no way is eligible,
the miss replays and asks for room in the set.

A clean victim is dropped silently at the install. A dirty victim is evicted into buffer 0 before its fill
completes, and written back to L2. The install of a fill waits while an undrained store-queue entry names its way.

Copy allocation
---------------

A store that needs a new copy takes, in S3, a way that is immediately free: invalid, or a copy of a squashed version,
and not reserved by a fill or a pending allocation. The allocation waits in a four-entry pending-allocation table
(set, way, tag, owner) until the copy engine has written the tag (tag read, then tag write of tag ``L`` with state
exclusive). The ready rule in the section Held slots keeps the table from overflowing, and an assertion in the RTL
checks this. If no way is immediately free, the store is answered with hit low and no effect, and the copy engine is
asked to make room in the set.

Make room
---------

A request for room in set ``s`` from version ``X`` is served by a lookup of ``s`` and the first of these actions
that applies:

#. fold the oldest copy of a committed version in ``s``, or else a copy of the head. This also covers a set filled by
   the head's own copies.
#. evict a committed line of ``s`` other than the line that ``X`` stores, chosen as a fill victim is among the clean
   and then the dirty lines. The line
   leaves as after a miss, and if its read bits name a live speculative version (only when ``X`` is the head), the
   oldest speculative version is reported (kind 2). Without this step a store into a set full of committed lines
   would replay for ever.
#. if ``X`` is the head, report the owner of the youngest live copy in ``s`` (kind 3). The copy is kept, and the
   core's squash of that version turns it into a free way.
#. otherwise nothing is done, and the access replays until its version becomes the head or room appears.

The head can therefore always proceed, and a set full of copies does not block it. Speculative copies never leave the
block.

Coherence
=========

States
------

The tag state and the dirty bit of the committed line give the usual four states.

==============  ===========  =====  ==============================================
State           Tag state    Dirty  Meaning
==============  ===========  =====  ==============================================
invalid (I)     0            any    line absent
shared (S)      1            0      clean, other caches may hold it
exclusive (E)   2            0      clean, held only here
modified (M)    2            1      dirty, held only here
==============  ===========  =====  ==============================================

A copy only exists over a line in E or M. Stores need E, and a probe that takes E away first folds or drops all
copies of the line.

Transitions
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Action
   * - load miss
     - read-shared request, and the fill installs E or S as granted
   * - store, line absent
     - read-exclusive request with the store answered hit low, and the fill installs E
   * - store, line S
     - upgrade request with the store answered hit low. The upgrade reserves the way of the line as a fill reserves
       its victim, and the reply is a four-beat exclusive fill into that way, which keeps the way's metadata. If a
       probe invalidates the line while the upgrade is out, the reply still installs the line as exclusive in the
       reserved way. The read bits that it keeps can then only cause false violations. While S3 holds a miss in
       the same set, the store replays instead and sends no upgrade (section Replays).
   * - fold
     - committed line stays E with dirty set (M)
   * - eviction, clean
     - no message
   * - eviction, dirty
     - write-back with data, acknowledged by L2
   * - probe, invalidate
     - M answers with data, E and S answer without data, and the line becomes I
   * - probe, downgrade
     - M answers with data and becomes S with dirty clear, E and S answer without data and become S
   * - probe, line absent
     - answer without data, line reported not kept

A miss to a line that already has a fill in flight joins it and sends no request. The accesses that replay instead
are listed in the section Replays.

L2 messages
-----------

The block and L2 exchange five kinds of message. The encodings and beat layouts are in the Maluku-L1D Interface
document, section L2 channels.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Message
     - Channel
     - Use
   * - request
     - ``l2_req``
     - read shared, read exclusive or upgrade, one per fill buffer, tagged with the buffer index
   * - fill
     - ``l2_fill``
     - four data beats in word order with the granted state, tagged with the buffer index
   * - write-back
     - ``l2_wb``
     - header and four data beats of a dirty victim, from buffer 0
   * - write-back acknowledgment
     - ``l2_fill``
     - one beat with the write-back's buffer index, after which buffer 0 may take the next dirty victim
   * - probe and probe answer
     - ``l2_probe``, ``l2_wb``
     - invalidate or downgrade one line, with one answer per probe in probe order, carrying data for M and a
       header only otherwise

The block relies on these rules of the L2 side, which are also assumptions of the Maluku-L1D Protocol Models.

* L2 never probes a line while a fill of that line is in flight on ``l2_fill`` (from its first beat to its last).
* L2 sends no beat of a fill of a line from the transfer of a probe of that line until it has taken the probe's
  answer.
* L2 takes ``l2_wb`` beats without waiting for a request, a fill or any other message.
* L2 acknowledges each write-back without waiting for a probe answer.
* L2 answers each request with one fill, and grants exclusive for read exclusive and upgrade.
* L2 is reset together with the core.

Messages on ``l2_wb`` leave in the order in which their jobs ran. A write-back therefore precedes the answer to a
later probe of the same line, and that answer says the line is not kept. L2 must take the line's data from the
write-back. L2 may send such a probe while the write-back is in flight or awaits its acknowledgment, and the
testbench's L2 sends it at each beat of the write-back and while the acknowledgment is held.

The outputs ``l2_req_*`` and ``l2_wb_*`` come from registers, and ``l2_req_ready`` reaches only the valid register of
the request channel. Each beat on ``l2_fill`` is registered before its buffer index is decoded. An acknowledgment
taken at the end of cycle *t* therefore clears the write-back's wait at the end of *t+1*. A miss to the line in S3 up
to cycle *t+1* replays, and buffer 0 takes the next dirty victim from cycle *t+2*.

Pipeline
========

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - S0
     - 0
     - request accepted when ``lsu_req_valid`` and ``lsu_req_ready`` are high, and captured at the west edge
   * - S1
     - 1
     - ``{set, word}`` drives all 13 macros, which read the eight data ways, the tag row and the four metadata rows.
       The visibility vector, head and tail come from the table, and the line buffers and pending allocations are
       matched.
   * - S2
     - 2
     - metadata bypass, pending-allocation merge, tag compare, 64:1 select of each way's owner and reader
       visibility, way choice per 64-bit word and conflict check. The eight 128-bit way outputs are captured.
   * - S3
     - 3
     - 8:1 select per 64-bit half, store-queue merge, store merge, masked metadata writes, store word into the store
       queue, response registers
   * - Out
     - 4
     - ``lsu_resp_valid`` with data, hit and violation

An accepted access is answered four cycles after its acceptance, inside the limit of five. The pipeline
never stalls, and ``lsu_req_ready`` comes from a register.

Held slots
----------

The copy engine takes the macros by holding the port. When the engine takes the S1 slot of cycle *t+1*,
``lsu_req_ready`` is low in cycle *t*. An engine operation flows through S1 to S3 like an access. It reads or writes
the macros in S1, sees the bypassed tag, metadata and data in S2, and writes metadata in S3. The engine runs one job
at a time and takes the slots of a job in consecutive cycles.

``lsu_req_ready`` is high in cycle *t+1* only when, in cycle *t*, the engine takes no slot of cycle *t+2*, the used
store-queue entries, the stores in S1 to S3, and one more access if ``lsu_req_ready`` is high in *t*, number at most
seven, and the pending allocations that stay in the table in *t+1*, the stores in S1 and S2, and the store accepted
in *t*, if any, number at most three. A store that reaches S2 therefore always finds a free pending-allocation entry,
and while no allocation is pending this part of the rule holds back no access.

Replays
-------

An access that cannot take effect is answered with hit low and no effect, and the load-store unit replays it. Apart
from a miss that starts or joins a fill, these accesses replay:

* a miss when no fill buffer is free or no way is eligible as its victim, and the latter also asks for room,
* a miss to a line whose write-back waits for its acknowledgment,
* a miss whose eviction report fails the check given in the section Violations,
* a load by a version other than the head to a line that is a reserved fill victim,
* a store, or a load by a version other than the head, in S2 while S3 holds a miss in the same set, because the miss
  may take the way that the access marks as its victim in the same cycle,
* a store to a line with a fill or upgrade in flight, or to a reserved victim,
* a store to its own copy when that way is reserved by a fill,
* a store that needs a new copy when no way is immediately free, which also asks for room.

Bypasses
--------

These are the only bypasses, and the pipeline model contains exactly these.

* In S2, the metadata writes of the two slots ahead (the one in S3 and the one that left S3 in the previous cycle)
  are merged into the rows that the access read.
* In S2, pending allocations (set, way, tag, owner) whose tag write has not landed are merged into the tag and
  version view, so a second store of the same version finds its copy.
* In S3, undrained store-queue entries, and drained entries for three cycles after their drain, are merged into the
  selected way's data by set, way and word, the newest entry winning.

Because store words are merged into their own way and word, forwarding follows the way choice of the load.

A fill buffer stays matched in S1 until all accesses that read the tag row before the install's tag write has left
S3. Such an access joins the fill and is answered with hit low, and does not start a second fill.

Jobs
----

The engine's jobs, their held slots, and their priority (1 highest) follow.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - Prio
     - Job
     - Held slots
   * - 1
     - reset sweep
     - 64, each writing one tag row and the four metadata rows to zero
   * - 2
     - fill install
     - 4 data writes into the reserved way, with the tag read in the first, the tag write (tag, E or S) in the
       second, and the way's metadata cleared in the fourth, except after an upgrade
   * - 3
     - probe
     - lookups, each followed by one fold of a committed or head copy of the line, until none is left, then the
       answer with the drops of the other copies: 4 for M, 2 for E, S or copies only, 1 for an absent line
   * - 4
     - pending allocation
     - 2 (tag read, tag write)
   * - 5
     - store drain
     - 1 per entry
   * - 6
     - eviction of a dirty victim
     - 4 data reads into buffer 0, with the tag read and write (invalid) inside two of them
   * - 7
     - make room
     - a lookup, then one fold, eviction or overflow report
   * - 8
     - sweeper
     - per set, a lookup and one action, repeated until no action is left

Jobs 3, 7 and 8 are made of these steps.

============================  ===================================================================================
Step                          Held slots
============================  ===================================================================================
lookup                        6, a read of the tag and metadata rows and the slots of the decision after it
drain before a fold           1 per undrained store-queue entry
fold                          10 (see Commit and fold)
drop                          2 (tag read, tag write invalid)
metadata fix of the sweeper   1
overflow report               1
============================  ===================================================================================

The next job is chosen in the last cycle of the job in progress. A pending allocation is written inside a lookup
job, before its decision, so that the decision sees the new tag. A decision whose report fails the check given in the
section Violations takes no action, and the job starts again with a new lookup.

A fill is ready to install from the third cycle after its last beat, because the beat is registered and the buffer
state is registered again before the engine sees it. When the last beat is taken at the end of cycle *t* and the
engine is idle, ``lsu_req_ready`` is low in cycle *t+4* and the first held slot of the install is S1 of cycle *t+5*.

An accepted probe waits in a one-entry register. Its job starts when buffer 0 is idle and no complete fill or pending
eviction of the same line exists. From its acceptance to the end of its job, no miss takes a dirty victim.

The bound on a probe holds when ``l2_wb_ready`` is high in every cycle in which ``l2_wb_valid`` is high. The job of
the probe then starts within 256 cycles of the probe's acceptance, and the last beat of its answer is taken within
512 cycles of it. Both figures grow by one lookup for each version that leaves the active state between the probe's
acceptance and its answer, at most 63 lookups, because a decision that would name such a version looks again.
Acknowledgments do not enter the bound, since buffer 0 is idle for a probe once the beats of a write-back have left,
and no new write-back starts while a probe waits. These figures are counted from the jobs above and not proven, so
the testbench asserts the bound on every probe that meets the condition.

A probe of a dirty victim waits for its eviction, so the write-back leaves first. A probe of a clean victim is
answered from the line, and the install later replaces the invalid line.

Throughput
----------

The port accepts one access per cycle, less the held slots of fills (with the evictions and tag writes that they
cause) and of line copies (drains, folds, drops and allocations). In the testbench's workload run (version 0 started,
loads by the head every cycle, one miss to a fresh line every 16 cycles, a fixed L2 latency, no stores) the installs
hold 4 cycles in 16 and the victims are clean. The run prints ``FIGURE lost_cycles`` (refused cycles that are not
held slots, plus accesses answered without effect other than a miss that started or joined a fill) and
``FIGURE hit_latency``. The expected figures are 0 lost cycles at 4, 6 and 8 buffers, and a hit latency of 4.

Store queue
===========

The store queue is a first-in first-out queue of eight entries of set, way, word and 128-bit data. A store in S3
merges into the undrained entry with the same set, way and word, except in the cycle in which that entry drains, and
otherwise takes a free entry. The engine drains the oldest undrained entry into its data macro in a held slot
whenever the queue holds undrained entries and no job of higher priority waits. A drained entry keeps forwarding for
three more cycles, for the accesses that read the macro before the write, and is then freed. Where several entries
hold the same word, the newest one forwards. The ready rule in the section Held slots keeps the queue from
overflowing, and an assertion in the RTL checks this.

Resets
======

Each domain has an active-low reset (``core_rst_n``, ``fabric_rst_n``). It is asserted asynchronously into a two-flop
reset synchronizer (``l1d_reset_sync``) and released synchronously. All other registers take a synchronous reset from
the synchronizer's output, because ASAP7 has no scan flip-flop with an asynchronous reset, and the enable of each
clock gate includes the reset. In ``scan_mode`` the synchronizer outputs are held inactive. A synchronizer's output
rises on the second clock edge after its raw reset rises. Each raw reset also passes through a second
``l1d_reset_sync`` clocked by the other domain, and the two outputs in a domain together clear that domain's end of
every crossing, so both ends of each crossing are cleared by either reset. In the fabric domain the synchronizer of
``core_rst_n`` reaches the crossings only through the AHB port's register that gives ``CORE_IN_RESET`` (section Ports
in reset). The port's answers follow that register from the edge at which it is set, and the fabric ends of the
crossings clear at the next edge, so the two cannot take the reset in the other order. A crossing stays empty, with no push and
no handshake, until both domains are out of reset as each end sees them.

The violation log takes entries as the core domain sees the two resets. Its write side is held while the core's own
synchronizer output or the core domain's synchronizer of ``fabric_rst_n`` is low. An event whose pulse comes in a
cycle in which either is low is dropped without setting the overflow flag. After a fabric reset, the core domain's
synchronizer of ``fabric_rst_n`` rises at the second rising edge of ``core_clk`` after ``fabric_rst_n`` rises, and
an event whose pulse comes in the cycle that starts at that edge, or later, is logged. The fabric side's own
synchronizer rises at the second rising edge of ``fabric_clk``, so at the functional clocks the events of one to four
core cycles can be logged before the fabric domain leaves reset, depending on the phase of the two clocks. The read
side is released one edge later, with the port's register. Such an entry is kept and is read through ``LOG`` once the AHB port takes transfers. A release that
falls inside the setup or hold window of a ``core_clk`` edge moves the first logged cycle by one.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``core_rst_n`` alone
     - ``fabric_rst_n`` alone
   * - core logic
     - cleared, and after release the reset sweep runs before the port is ready
     - keeps running, and ``version_violation_*`` still pulses
   * - version table
     - all IDs free, tail 0
     - unchanged
   * - violation log
     - emptied at both ends
     - emptied at both ends, and events are dropped until the core domain sees the release (see Resets)
   * - configuration
     - core register and fabric copy return to their reset value, and a write in flight is lost
     - core register and fabric copy return to their reset value, and a write in flight is lost
   * - AHB port
     - serves ``ID``, ``STATUS`` and ``IRQ_ENABLE``, while ``CONFIG`` and ``LOG`` answer ERROR, as does a
       ``CONFIG`` write that waits for its handshake when the reset arrives
     - ignores transfers with ``ahb_hreadyout`` high, clears ``IRQ_ENABLE`` and holds ``ahb_irq`` low
   * - L2 side
     - outstanding misses, write-backs and probes are lost, so L2 must be reset with the core
     - unchanged

Ports in reset
--------------

While the core is in reset, ``lsu_req_ready``, ``l2_fill_ready`` and ``l2_probe_ready`` are low, all valid outputs
are low and ``version_free`` is zero. The readies fall at the first ``core_clk`` edge after ``core_rst_n`` falls, and
a transfer at that edge is lost. After release, the reset sweep runs with these readies still low, and all three rise
together at the 67th rising edge of ``core_clk`` after ``core_rst_n`` rises, 66 whole cycles after the release (two
synchronizer edges, the 64 slots of the sweep and the edge that registers the readies). The first transfer can
therefore be taken at the 68th edge.

While the fabric is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the assertion on, and
``ahb_hrdata`` is zero from the first ``fabric_clk`` edge. The AHB port takes transfers from the third rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises. A transfer before that edge is ignored and answered OKAY with
``ahb_hreadyout`` high and read data zero, so the fabric must hold its first transfer until then. A release that
falls inside the setup or hold window of an edge can be seen at that edge or at the next one, so the first transfer
is taken at the third or the fourth edge. A fabric that cannot keep its release clear of the edges of ``fabric_clk``
holds its first transfer until the fourth edge.

The fabric domain sees the core's reset through its synchronizer of ``core_rst_n`` and one more register, which
gives ``CORE_IN_RESET`` and the ERROR answers of ``CONFIG`` and ``LOG`` and clears the fabric end of the
configuration handshake and of the log. This register is set from the first rising
edge of ``fabric_clk`` after ``core_rst_n`` falls, so a read at that edge is still served, while a ``CONFIG`` write
there answers ERROR, because its data phase sees the register set. It clears at the third rising edge after
``core_rst_n`` rises. It is also set while the fabric is in reset and follows the core only
from the first edge at which the port takes transfers. A transfer to ``CONFIG`` or ``LOG`` at that first edge is
therefore answered ERROR, and a read of ``STATUS`` there shows ``CORE_IN_RESET``, even when the core is out of reset.

Minimum reset length
--------------------

A reset must last until both ends of each crossing are cleared and no transfer launched before the reset is still
inside a synchronizer. The chain for a reset of domain A, with B the other domain, is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - A cycles
     - B cycles
   * - A's synchronizer asserts at once, and A's registers, pipeline and its end of each crossing clear at the
       next A edge
     - 1
     - 
   * - the raw reset asserts B's own synchronizer of it at once, and B's end of each crossing clears at the next B
       edge, or at the second one for a core reset, whose fabric-side clear passes the AHB port's register
     - 
     - 2
   * - a request, acknowledge or pointer change launched by B before it cleared leaves A's synchronizers
     - 3
     - 
   * - total
     - 4
     - 2

A reset of either domain thus needs four of its own cycles and up to two of the other, 9 ns at the functional clocks
for a core reset and 11 ns for a fabric reset. The rule is that each reset is held low for at least 32 ``core_clk`` cycles and 16 ``fabric_clk``
cycles, whichever is longer, which is 40 ns in the functional mode. At any ratio of the two clocks this exceeds the
need of either reset by a factor of at least 3.5.

Clocks and crossings
====================

==============  ======================  ===========================  =========================================
Clock           Period (func, shift)    Uncertainty (setup, hold)    Domain
==============  ======================  ===========================  =========================================
``core_clk``    1.0 ns, 10 ns           30 ps, 10 ps                 everything except the AHB port
``fabric_clk``  2.5 ns, 10 ns           75 ps, 10 ps                 AHB slave, registers, log read side
==============  ======================  ===========================  =========================================

The clocks are asynchronous to each other. The functional period of ``core_clk`` is a setting of each sign-off
configuration, 1.0 ns for releases 1.0 to 1.2 and 909 ps for the grade of release 1.3, and the constraints, the layout flow, the hand-off and the benches all
take it from there. ``fabric_clk`` keeps its own 2.5 ns at any core period, and the rules of this document that
count cycles of both clocks, such as the minimum reset length, hold at any ratio of the two.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Crossing
     - Direction
     - Scheme
   * - configuration
     - fabric to core
     - request and acknowledge, each through ``l1d_sync``, with the two data bits held stable while the request is up
   * - violation log
     - core to fabric
     - eight-entry asynchronous FIFO (``l1d_log_fifo``) with Gray-coded pointers through two-flop synchronizers,
       and the overflow indication with it
   * - resets
     - both
     - each raw reset through an ``l1d_reset_sync`` clocked by the other domain. In the fabric domain its output
       also gives, through one more register, ``STATUS`` bit 2 and the ERROR answers of core-side registers.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core clock period, 1.0 ns (909 ps in
the 1.1 GHz grade), with hold
cut by ``set_false_path -hold``. The raw reset inputs are bounded the same way, since they reach only the asynchronous
pins of the reset synchronizers.

Test
====

=========  ===========  ==============  ================================================================
Mode       ``scan_en``  ``scan_mode``   Clocks
=========  ===========  ==============  ================================================================
func       0            0               ``core_clk`` 1.0 GHz, ``fabric_clk`` 400 MHz
shift      1            1               both at 100 MHz
=========  ===========  ==============  ================================================================

The design has full scan. There are nine chains of ``SDFHx`` cells, chains 0 to 7 on ``core_clk`` and chain 8 on
``fabric_clk``. No chain mixes clocks, and none ends on the first stage of a synchronizer. The chains are stitched by
placement after the first global placement, so the RTL ties ``scan_out`` to zero and the stitched netlist connects
``scan_in[i]`` to ``scan_out[i]`` through chain ``i``. Once the clock tree is built, each chain is regrouped by
clock leaf, the latest leaf first in steps of 5 ps, with its members and its first and last flip-flops kept, so
that a shift hop between two leaves never meets a later clock than its own and needs no hold padding. The core
chains are balanced to within one flip-flop. Clock
gates pass the clock while ``scan_en`` is 1. Capture (``scan_mode`` 1, ``scan_en`` 0) runs at the shift frequency and
is covered by the functional timing. The macros are not tested by scan.

Physical plan
=============

Outline
-------

The outline was set at RTL freeze from a starting utilization of 53%, counting the standard cells of the frozen RTL
after scan insertion (before placement, repair and the clock tree) and the macros.

==========================  =========  ===================  ============
Item                        Count      Size (um)            Area (um2)
==========================  =========  ===================  ============
``fakeram_256x128``         8          16.72 x 84.0         11,235.8
``fakeram7_64x256``         1          33.25 x 46.8         1,556.1
``fakeregfile_64x64``       4          8.36 x 28.0          936.3
macros                                                      13,728.3
standard cells after scan                                   7,180.4
total                                                       20,908.7
==========================  =========  ===================  ============

At 53% the core needs 20,908.7 / 0.53 = 39,450 um2. With a width of 1.2 times the height,
height = sqrt(39,450 / 1.2) = 181.3 um and width = 217.6 um. On the 0.270 um rows and 0.054 um sites of the kit the
core is 672 rows (181.44 um) by 4,032 sites (217.728 um), 39,504.6 um2, which gives 52.9%. The die adds 1.08 um
(four rows) on each side:

============  ===========  ===========  ==============
Outline       Width (um)   Height (um)  Area (um2)
============  ===========  ===========  ==============
core          217.728      181.440      39,504.6
die           219.888      183.600      40,371.4
============  ===========  ===========  ==============

The plan's first estimate of 6,000 um2 of cells gave a core near 211 by 176 um; the frozen RTL with four line buffers
measures 7,180 um2 after scan insertion, hence the larger outline.

Cell count
----------

The first estimate was about 48,000 placed standard cells. Synthesis gives 45,985 at four line buffers, the fewest
allowed, and 49,283 at six, so four comes nearest. With the report check's change (Maluku-L1D Design Review, point
O2) synthesis gave 44,590 at four, and the routed layout of release 1.0 (runs s9 to s12) had 53,931. With the
probe-ready fix (point P1) synthesis gives 45,443, and the routed layout of release 1.1 (run s13) has 55,522:

======================================================  ===========  ===========
Cells                                                   Release 1.0  Release 1.1
======================================================  ===========  ===========
logic from synthesis                                    43,619       43,727
of which registers                                      8,910        8,919
buffers and rebuilt logic of timing repair              5,741        6,659
port buffers                                            743          731
scan: enable tree and chain output gates                416          416
clock tree: trunk, tree and macro clock buffers         354          370
hold repair                                             3,058        2,835
spare cells                                             0            784
placed standard cells                                   53,931       55,522
======================================================  ===========  ===========

In release 1.1 timing repair added 5,080 buffers, 1,525 cells of rebuilt logic and 54 buffers for slew, and removed
or merged 1,716 of the cells of synthesis. The count leaves out the 13 macros and 102,027 physical cells: 96,315
fill and decap cells and 5,712 row-end and tap cells.

Macro placement
---------------

The eight data macros stand in one row along the north edge, ways 0 to 7 from west to east, as four pairs. All signal
pins of a data macro lie on one long edge, with ``clk`` at one end. The western macro of a pair is placed R180 and the
eastern one MX, so the pin edges of both face the pair's channel and both clock pins are at the southern end. The
read outputs are then at the northern half of the channel, the write data in the middle, and address, enables and
clock at the south.

The pairs stand back to back, and the channels take the width that the macros leave,
(217.728 - 8 x 16.72) / 4 = 20.99 um each. A channel carries its pair's 396 signal wires (2 x 128 read data, 128
write data shared by both macros, 8 address bits and two enables each). At the free track density of M5 and M7 in a
channel (about 33 per um) these need 12 um, so a channel has about 40% spare for detours, repeaters and the pair's
clock buffers. A soft placement blockage keeps other logic out of the channels.

=====  ============  ===========  ===========
Way    Orientation   x (um)       y (um)
=====  ============  ===========  ===========
0      R180          1.08         98.47
1      MX            38.79        98.47
2      R180          55.51        98.47
3      MX            93.22        98.47
4      R180          109.94       98.47
5      MX            147.66       98.47
6      R180          164.38       98.47
7      MX            202.09       98.47
=====  ============  ===========  ===========

Positions are die coordinates of the lower-left corner. The tops of the macros are one M4 track below the north core
edge. The south band below them (97 um tall) holds, from west to east, the request and response registers along the
west edge, the version state table, the lookup and conflict logic with the capture registers and way select at the
middle (under the centre of the data row), the metadata and tag macros, and the line buffers and L2 interface in a
36 um strip along the east edge. The AHB port and its crossings sit at the middle of the south edge, and the test
ports at its western end.

The tag and metadata macros are placed R0, so their pins face west toward the lookup logic. The tag macro stands just
west of the line-buffer strip, centred on the height of the south band, at (149.56, 26.40). The four metadata macros
stand west of it in two columns of two, at x = 116.84 and 133.20 um and y = 19.78 and 51.79 um, with an 8 um channel
on the east side of each column and 4 um between the rows.

Pins are placed by script on their edges in bus order, beside the south band: the load-store and version ports on
the west edge with ``core_clk`` and ``core_rst_n`` at its southern end, the L2 channels on the east edge, and the AHB
and test ports on the south edge. The widest buses (``lsu_req_wdata``, ``lsu_resp_data``, ``l2_fill_data``,
``l2_wb_data``) alternate between two layers.

Timing budgets
--------------

S2 is the critical stage. Its budget at SS, 0.63 V, 100 C with 5% OCV is:

=========================================================  ===========
Item                                                       ps
=========================================================  ===========
period                                                     1,000
setup uncertainty                                          -30
capture setup                                              -30
skew between a macro clock pin and the capture registers   -80
OCV on the uncommon clock path                             -20
available                                                  840
macro read, 218 ps with 10% derate (estimate)              -240
logic of S2                                                600
=========================================================  ===========

The 600 ps cover the metadata bypass, the owner and reader select, the tag compare and the way choice, from the tag
and metadata macros. The way data takes a separate path from the data macros to the capture registers, about 380 ps
of wire and repeaters after the same 240 ps, which leaves about 220 ps. S1 carries the set index from the west edge
to the address pins of all 13 macros (up to about 230 um of wire) against the macros' input setup of 50 ps (from the
typical-only view, an estimate), and computes the visibility vector. S3 carries the 8:1 select and the store merge to
the response registers at the west edge, about 100 um from the way select.

The macro figures come from typical-only views with a 10% derate in place of corner data, so each margin that
contains them is an estimate.

Power grid
----------

Supply enters only at the package bumps. VDD and VSS bumps alternate along the rows and columns of a 50 um grid whose
first bump, VDD, is 25 um from the south-west corner of the die. Over this die the grid has four columns
(x = 25, 75, 125, 175 um) and four rows (y = 25, 75, 125, 175 um), so 16 bumps, eight of each net, in a checkerboard.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - rails
     - standard-cell rails on each row
   * - M5
     - vertical
     - straps 0.12 um wide, a VDD and VSS pair every 5.4 um
   * - M6
     - horizontal
     - straps 0.288 um wide, a pair every 5.4 um
   * - M4 to M6
     - macro grid
     - over the data and tag macros, each macro's M4 supply stripes to M5 straps (a pair every 2.16 um) and M6 straps
       (every 5.4 um), joined to the core's M7 straps
   * - M4 to M7
     - macro grid
     - over the metadata macros, the same M5 and M6 straps and M7 straps of the macro grid (a pair every 2.7 um),
       with vias from M6 to M7 and from M7 to M8
   * - M7
     - vertical
     - straps 0.544 um wide, a pair every 5.4 um over the whole core
   * - M8
     - horizontal
     - two VDD and VSS pairs on each bump row, straps 2.0 um wide with 1.0 um between them, the pairs 8 um apart
   * - M9
     - vertical
     - the same on each bump column

The M8 and M9 straps lie within 6.5 um of the bump centre, so every bump lands on two straps of its net. The strap
width of 2.0 um is the widest that M8 allows. A third pair would need 18.6 um, more than the pad, because the grid
builder drops a strap that comes within 2 um of the straps of another stripe command. The core's M7 pitch puts about
three straps of each net over every data macro. The metadata macros draw about six times the core's mean power
density, so their grid adds M7 straps, which give each macro 18 vias from M6 to M7 and 6 from M7 to M8 per net. M8
and M9 carry power only, and signals use M1 to M7.

A pad of the package is taken to be about 16 um square. This is an assumption about the package, which gives no pad
size. The IR analysis feeds each pad at points along every strap of the pad's net under it, one point per strap
width, which gives 16 points per bump and 128 per net. Each point is a 2 x 2 um source, so the points cover the
straps under the whole pad. ``scripts/bump_sources.py`` generates them from the grid settings.

The M7 straps cross the channels through which the way buses leave the data row. A 0.544 um strap with its spacing
blocks 11 M7 tracks.

===============================  ===========  ==========  ===========  ==========  ==============
Region                           Width (um)   M7 tracks   In straps    M7 free     Way-bus wires
===============================  ===========  ==========  ===========  ==========  ==============
whole core                       217.73       3,402       880          2,522       1,584
one channel                      20.99        328         88           240         396
over one data macro              16.72        261         66           195         detours only
over one metadata macro (halo)   10.36        about 162   about 66     about 96    none
===============================  ===========  ==========  ===========  ==========  ==============

A channel also has about 410 free M5 tracks, so its wires use 61% of the 650 free vertical tracks there. Across the
data row the bus wires take 24% of the 6,540 free vertical tracks, about 4,020 of them on M5.

The static drop limit is 3% per rail at 1.25 times the workload's power, which is 2.4% (16.8 mV of the nominal 0.7 V)
at the power that sign-off computes, since static drop is linear in current. The macro powers for the analysis are
6 mW per data macro, 5 mW for the tag macro and 3 mW per metadata macro (65 mW in all, estimates). They are each
macro's whole power, so the analysis reads copies of the macro views with their internal power removed.

The first grid failed this limit, with 10.2% on VDD in run s2 and 8.8% on VDD and 11.5% on VSS in run s3. Its M7
pairs stood 10.8 um apart, so a metadata macro could miss the M7 straps of one net and then fed its 4.3 mA on that
net through one M6 strap and one via to M7. Each net also had a single 1.6 um M8 and M9 strap per bump row and
column, fed at one point per bump, and this top mesh alone dropped about 3 to 4%. The present grid drops 1.83% on VDD
and 1.76% on VSS at sign-off on the routed layout of release 1.6, at 78.3 mW (run r32). At 1.25 times that power
these are 2.28% and 2.20%, against the limit of 3%.

Clock tree
----------

``core_clk`` enters at the south-west corner. A planned trunk runs from the pin to the centre of the south band
(about 150 um of wire), and the tree below it reaches the registers and the macro clock pins at the southern end of
the data row. The farthest sinks (way 7 and the east edge) are about 300 um of wire from the pin. Buffers and
inverters of the tree are LVT cells, since RVT cells reach about 390 ps of insertion at SS over this distance. The
registers near the pin are fed from the trunk end, not tapped near the pin, so that their insertion matches the
rest. The tree builder leaves the trunk's own nets alone, and the tree's leaves aim at a clock slew of 55 ps at SS
(sign-off's bar is 60 ps at TT), so that a leaf drives about 30 registers and most paths take six levels below the
trunk, where a 37.5 ps aim took seven.

Each macro's clock pins are driven by a BUFx16f beside the macro, fed from the nearest net one level above the
leaves, since a 25 fF clock pin hung straight on a net of the tree adds 40 to 80 ps to that net. The leaves do not
all hang at one depth, and a net one buffer deeper is driven about 30 ps later, so only the nets driven within 15 ps
of the earliest of them are taken. The macros are then
clocked 10 to 30 ps after the registers that launch into them, which costs hold cells at their inputs. No earlier
tap lies near them: within 30 um of a macro the nets of the tree arrive within 20 ps of the leaves' parents, or
are the clock-gate feeds at about 150 ps, and a longer wire to an earlier net costs more than it gains.

================================  ============
Target at SS                      Limit (ps)
================================  ============
skew over registers and macros    80
insertion delay                   350
================================  ============

Skew and insertion are measured by the project's own script over all registers and macro clock pins.
``fabric_clk`` enters at the middle of the south edge, among the AHB pins, and drives only the fabric domain.

Spare cells
-----------

A fix found after the base layers are released must be made in the metal layers alone. The base therefore carries a
reserve of spare cells: gates and scan flip-flops that are placed and powered like the rest, with every input tied
low by tie cells of their own cluster and every output left open. An ECO takes a spare into a net by rewiring its
pins in the metal layers.

The reserve is sized from the changes that the design review's points and the findings after release 1.0 made, or
would have made, to the RTL once it existed. Each is counted as a patch on the netlist, in cells of the kit, from
the RTL change (Maluku-L1D Design Review, sections Points found by reading the RTL and Points found after release
1.0):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change
     - Gates
     - Registers on ``core_clk``
     - Registers on ``fabric_clk``
   * - every report checked against the table and the commit port before its pulse (O2, first fix)
     - about 250
     - about 46
     - 0
   * - the report checks see the registered squash (O2, second fix)
     - about 140
     - 1
     - 0
   * - a version named by a kind 3 report guarded from head folds (O1)
     - about 5
     - 0
     - 0
   * - ``l2_probe_ready`` registered (P1)
     - 0
     - 1
     - 0
   * - the log's write side held until the fabric side's release, had the RTL been changed (P2)
     - 2
     - 2
     - 0

The first fix of O2 rebuilt the report path with some 46 new registers. A change of that size needs new base
layers, and the reserve is not meant for it. The largest of the others needs about 140 gates, most of them two
selections of one bit out of 64 by a version number, in the lookup pipeline and the copy engine, and one register.
A spare serves only within reach of the logic that it patches, since at 1 GHz a wire of more than about 40 um needs a
repeater of its own. The reserve therefore has clusters on a grid over the whole core and extra clusters where
changes are most likely:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Clusters
     - Count
   * - grid of 5 columns by 4 rows over the core, each moved to the nearest row where the grid point falls in a
       macro or its halo
     - 20
   * - centroid of the lookup pipeline, of the conflict detector (the fan-in of its violation register), of the
       version table and of the copy engine
     - 4
   * - centroid of the cells clocked by ``fabric_clk`` (the AHB port and the log's read side)
     - 1
   * - centroid of the port cells of the west, east and south edges
     - 3
   * - total
     - 28

Every cluster holds the same 28 cells:

=====================  =====  ===================================================
Cell                   Count  Use
=====================  =====  ===================================================
``INVx1``              4      inversion, and any function with the gates below
``NAND2x1``            2      two-input functions
``NOR2x1``             2
``AOI21x1``            1      compound gates for an enable or a select term
``OAI21x1``            1
``AOI22x1``            1
``OAI22x1``            1
``XOR2x2``             1      comparison of version numbers and parity
``XNOR2x2``            1
``AO222x2``            2      three-input select with decoded selects
``BUFx2``              2      fanout and repeaters
``BUFx4``              1
``HB1xp67``            2      hold padding, the delay cell of the hold repair
``SDFHx1``             2      registers, the design's own scan flip-flop
``TIELOx1``            4      tie of every input of the cluster, at most 16 each
``TIEHIx1``            1      a constant 1 for an ECO, output open
=====================  =====  ===================================================

That is 21 gates and two flip-flops a cluster, 588 gates and 56 flip-flops in all, 784 cells and 84.9 um2, 1.1% of
the 7,800.8 um2 of standard cells of the release 1.0 layout and 0.2% of the core. The clusters within 40 um of the
centroid of the lookup pipeline or of the copy engine hold about 210 gates, 1.5 times the largest change. Every
cluster has two flip-flops, so the two registers of P2 find spares beside the log's write side, and the fabric and
south clusters lie beside the AHB port.

The spares are inserted after the global placement, at places found by query from the placement, and are legalized
with the other cells. Each is named ``spare_<cluster>_<kind>_<n>`` and its tie nets ``spare_<cluster>_tie_<n>``, and
every spare and tie net is marked dont_touch, so that no repair resizes, buffers or removes them. The spare
flip-flops have their clock tied low and are not on the clock tree: the tree builder stops on a flip-flop that is
dont_touch, a clocked spare would load the tree and draw clock power in every cycle, and with its clock tied it is
out of timing. An ECO that takes a spare flip-flop connects its clock pin to the nearest leaf net of its clock. The
spares are stitched into no scan chain, since they are placed after the chains are stitched. The floorplan check
counts them by kind and cluster, and fails on a spare that is missing or unplaced, or on an input that no tie cell
of its cluster drives.

Metal-only change of release 1.2
--------------------------------

Release 1.2 keeps the base layers of release 1.1 and changes only metal and vias. It makes the version table's
release obey ``SWEEP_EN`` (Maluku-L1D Design Review, point P3). In the RTL the release condition of the tail ID
gains one term, ``config_q[0]``, the core-side ``SWEEP_EN`` register. Release 1.2 kept the base's RTL, bench and
scripts and applied the change as patches to a copy. From release 1.5 the term is part of the RTL of every level, and
no patch is applied.

In the netlist the release condition ends in a single net, the inverted release, which is driven by the last gate of
the 64-term OR of the tail ID's conditions and feeds every tail register and the clearing of the tail ID's flags.
The ECO puts an OR of that net and the inverted ``SWEEP_EN`` between the gate and its six loads, so that the inverted
release is 1 while ``SWEEP_EN`` is 0. The ``SWEEP_EN`` register lies about 100 um from the version table, near the
configuration synchronizer, and its output is an SDFHx1's QN, which cannot drive that wire within the library's slew
limit. A spare buffer beside the register therefore repeats it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Spare
     - Cluster
     - Use
   * - ``spare_version_ao222_1``
     - version
     - the OR. A1 and A2 take the inverted release, B1 and B2 the repeated inverted ``SWEEP_EN``, C1 and C2 stay
       tied low, and Y drives the six former loads of the inverted release.
   * - ``spare_fabric_buf4_1``
     - fabric
     - repeater of the ``SWEEP_EN`` register's QN, taken from the cluster nearest to the register

The script of the change finds the register by its kept name and the inverted release by walking forward from each
of the 64 registers of the release block, which feed nothing else, and stops when the walks do not meet on one net
or the net is not the one that the change expects. It takes the spares' inputs off their tie nets and moves the
cut loads, so no cell is added, removed, moved or resized and the fill stays. The nets that the change may reroute
are the nine whose pins change (the inverted release, the register's QN net, the two new nets and the five tie nets
that lose spare inputs) and the other three tie nets of the two clusters, which run between the rewired pins: 12 in
all, the bound of the ECO's sign-off.

The reserve left is 27 cells in the version cluster (one ``AO222x2``) and 27 in the fabric cluster (no ``BUFx4``),
and the full 28 in every other cluster. The change costs the release path through the new gate about 75 ps of its
setup slack at the slow corner, because the AO222x2 now drives the six loads of the former AND2x4, and the path keeps
more slack than the block's worst path. The masks that change are V1 to V6 and M2 to M7. The base layers, M1, V7,
M8, V8 and M9 are unchanged.

Speed grade at 1.1 GHz
----------------------

``maluku_l1d_1100`` is the block's RTL, laid out for ``core_clk`` at 909 ps in the functional mode.
``fabric_clk`` keeps 2.5 ns, both clocks run at 10 ns in shift, and the uncertainties and port budgets are those of
the 1.0 GHz block, whose neighbours stay. The crossings are bounded by one core period. The grade takes the slot of
release 1.1 on the chip, so its outline, pins and pin order are release 1.1's, while its cells, wires and masks are
its own. The floorplan, power grid, bump feed, spare reserve, scan chains and clock tree are release 1.1's, and no
report of the grade showed a position that binds.

At 909 ps the S2 budget of Timing budgets shrinks to about 510 ps for the logic behind the macro read. The paths
from the metadata macros to the S3 registers close by sizing and threshold swaps. The replay check of a commit
presented on the port in the same cycle does not: its compare enters at the head of a cone of 19 cells, 400 ps into
the cycle, and decides which line buffer takes a fill at the east edge. The grade's placed repair is therefore free
to rebuild cones of logic, which puts the late compare near the registers. The grade's RTL and the port behaviour
are those of the 1.0 GHz block.

=====================================  ==============================  ==============================
Figure (sign-off unless noted)         1.0 GHz, release 1.6 (r32)      1.1 GHz grade (r32)
=====================================  ==============================  ==============================
setup at SS, hold at FF                +64.1 ps, +15.9 ps              +16.0 ps, +16.2 ps
placed standard cells                  55,555                          56,179
SLVT share (own script)                13.7%                           25.0%
clock skew, insertion at SS (own)      39.0 ps, 317.0 ps               33.8 ps, 318.0 ps
workload power, drop VDD and VSS       78.3 mW, 1.83% and 1.76%        86.5 mW, 2.01% and 1.95%
=====================================  ==============================  ==============================

The macro powers of the drop analysis are scaled by the access rate, to 6.601, 5.501 and 3.301 mW. The macro
figures rest on typical-only views, so every margin that contains them is an estimate.


Derivative in a tall slot
-------------------------

``maluku_l1d_tall`` is the block's RTL and bench at 1.0 GHz, laid out for a core tile that leaves the cache a
slot 1.2 times as tall as it is wide. Its clocks, modes, uncertainties, port budgets, corners, limits and targets
are those of the 1.0 GHz block. It is a new base: its outline, pins, masks and abstract are its own and share
nothing with release 1.1's slot.

Outline
~~~~~~~

The outline follows the rule of Outline from the same cells and macros, 20,908.7 um2 at 53%, or 39,450 um2. With
a height of 1.2 times the width, width = sqrt(39,450 / 1.2) = 181.3 um and height = 217.6 um. On the kit's sites
and rows the core is 3,360 sites (181.44 um) by 806 rows (217.62 um), 39,485.0 um2, which gives 52.95%. The die adds
1.08 um on each side:

============  ===========  ===========  ==============
Outline       Width (um)   Height (um)  Area (um2)
============  ===========  ===========  ==============
core          181.440      217.620      39,485.0
die           183.600      219.780      40,351.6
============  ===========  ===========  ==============

The same 16 bumps fall on the die at x and y = 25, 75, 125 and 175 um, so the bump column at x = 175 um keeps
8.6 um to the east edge, as release 1.1's top bump row kept to the north edge.

Floorplan
~~~~~~~~~

One row of eight data macros no longer fits: across 181.44 um it leaves channels of 11.9 um, each of which needs
about 12 um of free vertical tracks for its 396 wires. The data macros therefore stand in two rows of two facing
pairs, one row on the north edge and one on the south edge, with their clock and address ends toward a band of
49.5 um between them. The pairs of a row stand back to back. Strips 25 um wide along the west and east edges hold
no macro over the whole height, so that the load-store and L2 pins face placeable logic along their whole edges and
the south-west corner is free for the clock and reset pins, the first trunk buffer and the reset synchronizers.
Each row then has two channels of (181.44 - 2 x 25 - 4 x 16.72) / 2 = 32.28 um. A soft blockage 6 um wide along
each pin edge of a channel keeps a lane for the macros' wires, and the middle 20 um take logic.

========  ============  ===========  ===========
Macro     Orientation   x (um)       y (um)
========  ============  ===========  ===========
way 0     R180          26.08        134.66
way 1     MX            75.08        134.66
way 2     R180          91.80        134.66
way 3     MX            140.80       134.66
way 4     MY            26.08        1.15
way 5     R0            75.08        1.15
way 6     MY            91.80        1.15
way 7     R0            140.80       1.15
tag       R0            75.18        86.50
meta 0    MY            26.08        105.70
meta 1    MY            42.44        105.70
meta 2    R0            132.80       105.70
meta 3    R0            149.16       105.70
========  ============  ===========  ===========

Positions are die coordinates of the lower-left corner. Every macro keeps the kit's poly direction (R0, R180, MX,
MY). The north row's macros turn their clock ends south (R180 and MX) and the south row's north (MY and R0). The
tag macro (46.8 um tall, more than the band with its keep-out) stands in the band under the back-to-back macros, with
its pins facing west toward its compare logic. The metadata macros stand two at each end of the band with their
pins facing its middle, against the band's northern edge, where the M8 straps of the bump row at y = 125 um run over
them. Both stay out of the northern 40 um of the die. The way buses, the S1 address fan-out, the capture registers
and the way select meet in the band.

The alternative, both rows stacked on the north edge with the band along the south edge, was placed and routed as
well. It routed the upper row's way buses and every S1 address through the lower row's channels, and its global
route ended with 12,748 gcell edges over the router's reserve against 2, so the split rows are kept (record of the
tall-slot floorplan, runs f1 to f3).

Pins
~~~~

Pins are placed by script in bus order, on the same edges as in release 1.1, and now over the whole length of the
side edges. ``core_clk`` and ``core_rst_n`` lead the west edge at its southern end. The scan ports sit at the western
end of the south edge, inside the west strip, and the AHB port with ``fabric_clk`` and ``fabric_rst_n`` in its
middle stands in the channel of the south row's eastern pair, so that its pins face logic. The widest buses
alternate between M4 and M6 as before.

==========  ======  ===================  ========================  ======================================
Edge        Pins    Layers               Span and mean pitch       Track use
==========  ======  ===================  ========================  ======================================
west        418     290 M4, 128 M6       213.6 um, 0.51 um         7% of M4 and 4% of M6 tracks
east        349     221 M4, 128 M6       213.6 um, 0.61 um         5% of M4 and 4% of M6 tracks
south       136     M5                   20 scan pins at 0.8 um    116 bus pins in 27.6 um at 0.24 um,
                                                                   one in five M5 tracks
==========  ======  ===================  ========================  ======================================

In release 1.1's slot the side edges held the same pins in 91.5 um, at a pitch of 0.22 and 0.26 um.

Power grid
~~~~~~~~~~

The grid keeps the layers, widths and pitches of Power grid, with M8 pairs on the four bump rows and M9 pairs on
the four bump columns. The die reaches 44.8 um beyond the last bump row at y = 175 um, where the north row's macros
would be fed by M7 runs of up to 40 um, about 13 mV on their own. Two further M8 pairs, like those of a bump row,
therefore cross that strip halfway to the die's edge, at y = 197.4 um, joined to every M9 column, so that no M7 run
to an M8 strap is longer than about 22 um. No bump lies under them. The bump feed points of the sign-off
configuration are those of release 1.1, since the bumps stand at the same points, and the build checks them against
the derivative's grid.

Clock trunk
~~~~~~~~~~~

``core_clk`` enters at the south-west corner. The trunk of two BUFx16f buffers runs from beside the pin to the centre
of the band, which the tag macro covers, so the end buffer is legalized at the tag's east edge, (110.6, 109.9) um,
about 210 um of route from the pin against 152.6 um in release 1.1. The budget below is counted from release 1.1's
extracted trunk. On release 1.1's layers (M4 to M7 for the nets above the leaves) the longer wire alone would add
about 30 ps, leaving about 2 ps under the limit. The nets above the leaves are therefore held to M6 and M7, whose
resistance is about two thirds of M4's and M5's. The tree keeps LVT cells and the 80 ps skew bound, and the
farthest register, near the north-west corner, lies 142 um from the trunk's end in a straight line. The budget was
written from release 1.1's trunk and the routed trial of run f1, before the derivative's sign-off layout.

=================================  ======================  ======================  ======================
At SS, extracted                   Release 1.1 (r22)       Budget                  Tall slot (f3)
=================================  ======================  ======================  ======================
trunk to the end buffer's output   106.1 ps                at most 125 ps          123.7 ps
tree below the trunk               210.6 ps                at most 225 ps          217.6 ps
insertion delay                    316.7 ps                at most 350 ps          341.3 ps
skew                               46.6 ps                 at most 80 ps           40.6 ps
=================================  ======================  ======================  ======================

In release 1.6 (run r32) the derivative's insertion delay is 338.7 ps and its skew 32.1 ps, with the macros' clock
buffers only on the nets driven within 15 ps of the earliest (section Clock tree).
