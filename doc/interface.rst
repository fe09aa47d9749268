=====================
Maluku-L1D Interface
=====================

The block ``maluku_l1d`` has one parameter, and its ports lie on three edges:
the load-store and version ports on the west edge and the L2 channels on the east edge, both on ``core_clk``, and the
AHB-Lite port and the test ports on the south edge. Each synchronous port is sampled or driven at the rising edge of
the clock named in its row. The behaviour behind the ports is given in the Maluku-L1D Specification, and this
document refers to its sections by name.

Parameter
=========

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 58

   * - Name
     - Default
     - Legal
     - Meaning
   * - ``LINE_BUFFERS``
     - 4
     - 4 to 8
     - number of full-line buffers toward L2. Buffer 0 serves write-backs and probe answers, the others fills. The
       choice of the default is given in the Maluku-L1D Specification, section Line buffers.

Handshakes
==========

A valid/ready channel transfers at a rising edge at which both valid and ready are high.

* On ``l2_req`` and ``l2_wb`` the block keeps valid high, with its payload stable, until the transfer. It may
  leave valid low between the beats of a message. Both channels are driven from registers, and ``l2_req_ready``
  reaches only the valid register of ``l2_req``.
* On ``l2_fill`` and ``l2_probe`` the L2 side must do the same.
* On ``lsu_req`` a request counts only in a cycle in which valid and ready are both high. The load-store unit may
  change or withdraw a request while ready is low. ``lsu_req_ready`` comes from a register and does not depend on
  ``lsu_req_valid`` in the same cycle. The rule that sets it is in the Maluku-L1D Specification, section Held slots.
* The version commands have no ready and are taken in each cycle in which their valid is high.

Ports
=====

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``lsu_req_valid``
     - in
     - 1
     - ``core_clk``
     - request offered
   * - ``lsu_req_ready``
     - out
     - 1
     - ``core_clk``
     - request taken in this cycle if valid
   * - ``lsu_req_addr``
     - in
     - 40
     - ``core_clk``
     - physical address, bits 3:0 ignored
   * - ``lsu_req_version``
     - in
     - 6
     - ``core_clk``
     - version ID of the access
   * - ``lsu_req_store``
     - in
     - 1
     - ``core_clk``
     - 1 store, 0 load
   * - ``lsu_req_wdata``
     - in
     - 128
     - ``core_clk``
     - store data, byte ``i`` in bits ``8i+7:8i``
   * - ``lsu_req_mask``
     - in
     - 16
     - ``core_clk``
     - store byte enables, bit ``i`` for byte ``i``, not zero for a store and ignored for a load
   * - ``lsu_resp_valid``
     - out
     - 1
     - ``core_clk``
     - response, four cycles after acceptance
   * - ``lsu_resp_data``
     - out
     - 128
     - ``core_clk``
     - load data, zero for stores and misses
   * - ``lsu_resp_hit``
     - out
     - 1
     - ``core_clk``
     - access performed
   * - ``lsu_resp_violation``
     - out
     - 1
     - ``core_clk``
     - store found a younger reader
   * - ``version_start_valid``
     - in
     - 1
     - ``core_clk``
     - start command
   * - ``version_start_id``
     - in
     - 6
     - ``core_clk``
     - ID to start
   * - ``version_commit_valid``
     - in
     - 1
     - ``core_clk``
     - commit command
   * - ``version_commit_id``
     - in
     - 6
     - ``core_clk``
     - ID to commit, must be the head
   * - ``version_squash_valid``
     - in
     - 1
     - ``core_clk``
     - squash command
   * - ``version_squash_id``
     - in
     - 6
     - ``core_clk``
     - oldest ID to squash
   * - ``version_free``
     - out
     - 64
     - ``core_clk``
     - bit ``x`` high while ID ``x`` is free
   * - ``version_violation_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse per violation event
   * - ``version_violation_id``
     - out
     - 6
     - ``core_clk``
     - version reported, valid with the pulse

East edge
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``core_clk``
     - request offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``core_clk``
     - L2 takes the request
   * - ``l2_req_addr``
     - out
     - 34
     - ``core_clk``
     - line address, address bits 39:6
   * - ``l2_req_op``
     - out
     - 2
     - ``core_clk``
     - operation, see L2 channels
   * - ``l2_req_id``
     - out
     - 3
     - ``core_clk``
     - index of the fill buffer, 1 to ``LINE_BUFFERS`` - 1
   * - ``l2_wb_valid``
     - out
     - 1
     - ``core_clk``
     - beat offered
   * - ``l2_wb_ready``
     - in
     - 1
     - ``core_clk``
     - L2 takes the beat
   * - ``l2_wb_op``
     - out
     - 2
     - ``core_clk``
     - message kind, meaningful on the header beat
   * - ``l2_wb_id``
     - out
     - 3
     - ``core_clk``
     - buffer index, meaningful on the header beat (0 in this design)
   * - ``l2_wb_data``
     - out
     - 128
     - ``core_clk``
     - header fields or one data word
   * - ``l2_wb_last``
     - out
     - 1
     - ``core_clk``
     - last beat of a message
   * - ``l2_fill_valid``
     - in
     - 1
     - ``core_clk``
     - beat offered
   * - ``l2_fill_ready``
     - out
     - 1
     - ``core_clk``
     - high whenever the block is out of reset and its reset sweep has ended
   * - ``l2_fill_data``
     - in
     - 128
     - ``core_clk``
     - one data word
   * - ``l2_fill_id``
     - in
     - 3
     - ``core_clk``
     - buffer index of the request or write-back answered
   * - ``l2_fill_last``
     - in
     - 1
     - ``core_clk``
     - last beat of a fill, or the single beat of an acknowledgment
   * - ``l2_fill_exclusive``
     - in
     - 1
     - ``core_clk``
     - granted state (1 exclusive, 0 shared), the same on every beat of a fill
   * - ``l2_probe_valid``
     - in
     - 1
     - ``core_clk``
     - probe offered
   * - ``l2_probe_ready``
     - out
     - 1
     - ``core_clk``
     - the block takes the probe
   * - ``l2_probe_addr``
     - in
     - 34
     - ``core_clk``
     - line address
   * - ``l2_probe_invalidate``
     - in
     - 1
     - ``core_clk``
     - 1 invalidate, 0 downgrade to shared

South edge
----------

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fabric_clk``
     - in
     - 1
     - 
     - fabric clock
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 32
     - ``fabric_clk``
     - address, of which bits 11:2 select the register
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - transfer size, only 2 (word) is served
   * - ``ahb_hburst``
     - in
     - 3
     - ``fabric_clk``
     - ignored, bursts are served beat by beat
   * - ``ahb_hprot``
     - in
     - 4
     - ``fabric_clk``
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - this slave's transfer complete
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_irq``
     - out
     - 1
     - ``fabric_clk``
     - level interrupt

Test ports
----------

The test ports sit at the western end of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the chains and opens the clock gates
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 holds both reset synchronizers inactive
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8, 8
     - ``core_clk``
     - chains 0 to 7
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 1, 1
     - ``fabric_clk``
     - chain 8

In the functional mode ``scan_en`` and ``scan_mode`` must be 0. ``scan_out`` is zero in the RTL and connects through
the chains only in the stitched netlist.

Load-store port
===============

A request accepted in cycle *t* is answered in cycle *t+4*, with ``lsu_resp_valid`` high for one cycle.
Responses come in acceptance order, one per accepted request.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 12 20

   * - Access
     - Case
     - Hit
     - Violation
     - Data
   * - load
     - committed line present
     - 1
     - 0
     - each half from its serving way
   * - load
     - line absent, or a replay case
     - 0
     - 0
     - zero
   * - store
     - line exclusive, copy found or allocated
     - 1
     - conflict rule
     - zero
   * - store
     - line absent or shared, or a replay case
     - 0
     - 0
     - zero

An access answered with hit low has no effect on the cache, except that it may start a fill or an upgrade, or ask for
room in its set. The load-store unit replays it. The rules behind each case are in the Maluku-L1D Specification,
sections Loads and way choice, Stores and copies, Conflict rule, Copies and overflow, and Replays.

Requests must meet these conditions:

* a store has at least one mask bit set,
* the version of an access has been started, with its start command presented at least one cycle before the access
  is offered,
* an access of a version is accepted no later than the cycle after the one in which its commit, or a squash that
  takes it (its own or an older version's), is presented. Such an access is performed, and a store of a squashed
  version goes to a copy that stays invisible.

Version commands
================

A command presented in cycle *t* changes the state table at the end of cycle *t+1*. An access accepted in cycle *t*
sees the table before the command, and one accepted in cycle *t+1* or later sees it after. ``version_free`` follows
the table, so after a start of ID ``x`` in cycle *t*, bit ``x`` is low from cycle *t+2*. The effect of each command,
the ignored cases, and the rules that the core must keep (start order, no squash of the head, no access after a
commit or squash, its answer to a report) are in the Maluku-L1D Specification, section States and commands.

``version_violation_valid`` pulses for one cycle per event of kinds 1 to 3, at most one event per cycle, with the
version in ``version_violation_id``. The kind is not given at the ports, only in the log, so the core answers every
report alike. The events, the check that each report passes before its pulse, and the core's answer, a squash of
the reported version, are given in the Maluku-L1D Specification, section Violations.

L2 channels
===========

Requests
--------

==========  =======================================================================
``op``      Request
==========  =======================================================================
0           read shared (L2 may grant shared or exclusive)
1           read exclusive (L2 must grant exclusive)
2           upgrade a shared line to exclusive (answered with a four-beat exclusive fill)
3           not used, never sent
==========  =======================================================================

``l2_req_id`` names the fill buffer, 1 to ``LINE_BUFFERS`` - 1. At most one request is outstanding per buffer, and at
most one fill per line.

Write-back channel
------------------

Each message on ``l2_wb`` starts with a header beat, carrying ``l2_wb_op``, ``l2_wb_id`` and these fields in
``l2_wb_data``:

==========  ======================================================================
Bits        Field
==========  ======================================================================
33:0        line address (address bits 39:6)
34          1 the line is kept shared after a probe, 0 it is invalid
127:35      zero
==========  ======================================================================

==========  ==========================  ==============  ===================  ========================
``op``      Message                     Data beats      ``l2_wb_last`` on    Acknowledged
==========  ==========================  ==============  ===================  ========================
0           write-back of a dirty line  4               fourth data beat     yes, on ``l2_fill``
1           probe answer with data      4               fourth data beat     no
2           probe answer without data   0               header beat          no
3           not used, never sent
==========  ==========================  ==============  ===================  ========================

Data beats carry the 128-bit words 0 to 3 of the line in order. Bit 34 is 0 in a write-back. The beats of one
message are not interleaved with those of another, and ``l2_wb_id`` is the index of buffer 0 for all messages.

Fill channel
------------

A fill is four beats with the ``l2_fill_id`` of its request, carrying words 0 to 3 in order, with ``l2_fill_last``
on the fourth and the same ``l2_fill_exclusive`` on all four. A write-back acknowledgment is one beat with
``l2_fill_id`` equal to the write-back's ``l2_wb_id`` and ``l2_fill_last`` high. Its data and exclusive bit are
ignored. The block tells the two apart by the job of the named buffer, and since fills do not use buffer 0, each beat
with ``l2_fill_id`` 0 is an acknowledgment. The beats of one fill must not be interleaved with beats of another fill
or with an acknowledgment. A beat whose ID has no outstanding request or write-back is an error of the L2 side. Beats
are registered before they are decoded, and the resulting delays of an install and of an acknowledgment's effect are
given in the Maluku-L1D Specification, sections L2 messages and Jobs.

Probe channel
-------------

A probe names a line and asks for its invalidation (``l2_probe_invalidate`` 1) or its downgrade to shared (0). The
block holds one accepted probe while it serves another. ``l2_probe_ready`` is low while an accepted probe waits for
its job to start, and also during reset and the reset sweep. Probes are answered in the order of acceptance, each
with one answer on ``l2_wb``:

============================  ========================  ========================
Line state                    Invalidate                Downgrade
============================  ========================  ========================
M                             op 1, bit 34 = 0          op 1, bit 34 = 1
E or S                        op 2, bit 34 = 0          op 2, bit 34 = 1
absent                        op 2, bit 34 = 0          op 2, bit 34 = 0
============================  ========================  ========================

The state is the one after the probe's folds, so a line in E with copies of committed versions or of the head
answers as M. The bound on the time from a probe to its answer is given in the Maluku-L1D Specification, section
Jobs.

Rules of the L2 side
--------------------

The L2 side must keep the rules listed in the Maluku-L1D Specification, section L2 messages. A testbench that
models L2 must keep them too, since the block's behaviour is not defined when one is broken.

Registers
=========

The AHB-Lite slave serves word transfers on ``fabric_clk``. The register is selected by ``ahb_haddr[11:2]``, so the
map repeats every 4 KiB, and ``ahb_haddr[1:0]``, ``ahb_hburst`` and ``ahb_hprot`` are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 22 38

   * - Offset
     - Name
     - Access
     - Reset
     - Side
   * - 0x00
     - ``ID``
     - RO
     - 0x4D4C_1D00 + ``LINE_BUFFERS``
     - fabric
   * - 0x04
     - ``CONFIG``
     - RW
     - 0x0000_0003
     - core, with reads from the fabric copy
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - fabric
   * - 0x0C
     - ``LOG``
     - RO, read pops
     - 0x0000_0000
     - core (log FIFO)
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - fabric

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``CONFIG``
     - 0
     - ``SWEEP_EN``
     - 1 runs the sweeper, and while it is 0 no ID is released
   * - ``CONFIG``
     - 1
     - ``LOG_STORES``
     - 1 logs store conflicts (kind 0)
   * - ``STATUS``
     - 0
     - ``LOG_NOT_EMPTY``
     - the log holds at least one entry
   * - ``STATUS``
     - 1
     - ``LOG_OVERFLOW``
     - an event was dropped because the log was full (sticky, cleared by writing 1 and by either reset). A new drop
       in the cycle of the write of 1 keeps it set. A drop sets it from the third or fourth rising edge of
       ``fabric_clk`` after the drop. Drops that come while that crossing is in flight set it once more, at most
       eight ``fabric_clk`` and four ``core_clk`` cycles after the first, so it can rise again after a write of 1
       without a new drop.
   * - ``STATUS``
     - 2
     - ``CORE_IN_RESET``
     - the core is in reset, as the fabric domain sees it (see the Maluku-L1D Specification, section Ports in
       reset)
   * - ``LOG``
     - 31
     - valid
     - 1 for an entry, 0 when the log was empty
   * - ``LOG``
     - 30:28
     - kind
     - 0 store conflict, 1 probe, 2 eviction, 3 overflow
   * - ``LOG``
     - 27:22
     - version
     - version reported
   * - ``LOG``
     - 21:16
     - set
     - set of the line
   * - ``LOG``
     - 15:0
     - tag
     - tag bits 15:0 (address bits 27:12)
   * - ``IRQ_ENABLE``
     - 0
     - ``LOG_IRQ``
     - 1 drives ``ahb_irq`` high while ``LOG_NOT_EMPTY`` is 1

Bits not listed read as zero and ignore writes. The fabric copy of ``CONFIG`` and the log, with its flags, are
cleared by either reset, and ``IRQ_ENABLE`` by the fabric reset only.

Transfers
---------

* A transfer starts in an address phase with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and
  BUSY get a zero-wait OKAY with no effect.
* A transfer with ``ahb_hsize`` other than 2 gets an ERROR and has no effect, at every offset.
* Offsets not in the map answer OKAY, read zero and ignore writes. Writes to ``ID`` are ignored.
* Read data is taken at the end of the address phase into a register that drives ``ahb_hrdata`` in the data phase.
  A value written in the data phase of the transfer just before is forwarded, so the read returns it.
* A read of ``LOG`` returns the oldest entry and removes it. A read of an empty log returns zero and removes nothing.
* A write of ``CONFIG`` starts a request/acknowledge handshake to the core. It completes with no wait state when no
  handshake is in flight. The core register takes the value at the third rising edge of ``core_clk`` after the
  ``fabric_clk`` edge that ends the data phase. A ``core_clk`` edge at the same instant as that ``fabric_clk`` edge is
  not counted. Because the request crosses through a two-flop synchronizer, a first edge that falls inside its
  resolution window can also go uncounted, so with asynchronous clocks the value is taken at the third or the fourth
  edge. The testbench shows the third edge, including a write whose ending ``fabric_clk`` edge falls on a
  ``core_clk`` edge, which happens every 10 ns with ``core_clk`` at 0.909 ns. A further ``CONFIG`` write waits
  with ``ahb_hreadyout`` low until the previous handshake has completed, at most 10 ``fabric_clk`` cycles at the
  functional clocks. Reads of ``CONFIG`` return the fabric copy at once.
* ``CONFIG`` and ``LOG`` are core-side. A transfer to them whose address phase falls while ``CORE_IN_RESET`` is 1
  gets an ERROR and has no effect, and so does a ``CONFIG`` write whose data phase is under way when
  ``CORE_IN_RESET`` rises.
  ``ID``, ``STATUS`` and ``IRQ_ENABLE`` are served as usual.
* An ERROR takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` 1, then ``ahb_hreadyout`` high with
  ``ahb_hresp`` 1. All other transfers complete with zero wait states, except the waiting ``CONFIG`` write above.
* ``ahb_irq`` comes from a register and is high while ``LOG_IRQ`` and ``LOG_NOT_EMPTY`` are both 1, one
  ``fabric_clk`` cycle after they are.
* After a fabric reset, transfers are taken from the edge given in the Maluku-L1D Specification, section Ports in
  reset, which also gives when ``CONFIG`` and ``LOG`` are first served.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Ports
   * - ``core_rst_n`` low
     - ``lsu_req_ready``, ``l2_fill_ready``, ``l2_probe_ready``, ``lsu_resp_valid``, ``l2_req_valid``,
       ``l2_wb_valid`` and ``version_violation_valid`` low, ``version_free`` zero, and version commands ignored
   * - reset sweep after ``core_rst_n``
     - the same three readies and the valid outputs stay low until the sweep ends, version commands are taken, and
       ``version_free`` follows the table, all ones until a start
   * - ``fabric_rst_n`` low
     - ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, ``ahb_hrdata`` zero and ``ahb_irq`` low, with transfers ignored
   * - ``fabric_rst_n`` just released
     - transfers ignored as in reset until the port takes transfers

The cycles at which the readies fall and rise, the minimum length of each reset, and the effect of a reset of one
domain alone are given in the Maluku-L1D Specification, sections Ports in reset, Minimum reset length and A reset of
one domain alone.

Requests that meet
==================

The outcome where two requests can meet on one address or resource is as follows. Where the order is free, each
listed outcome is correct.

Load-store port and versions
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - an access and a start, commit or squash in one cycle
     - the access sees the table before the command, and an access one cycle later sees it after
   * - start, commit and squash in one cycle
     - applied in the order start, commit, squash
   * - start and commit of the same ID in one cycle
     - the commit applies only if no ID was active before
   * - commit and squash of the same ID in one cycle
     - the commit applies if the ID is the head, and the squash then finds it committed and squashes only younger IDs
   * - a load, then a store by an older version to the same word, one or two cycles behind
     - the store sees the load's read bit and reader through the metadata bypass, and reports the violation
   * - a store, then a load of the same version to the same word, one or more cycles behind
     - the load returns the stored bytes through the store-queue bypass
   * - a store by a younger version, then a load by an older one to the same word
     - the load does not see the store, at any distance
   * - two stores of one version to a line without its copy, back to back
     - one copy is allocated. The second store finds it through the pending-allocation merge and merges into the
       same store-queue entry.
   * - two stores of one version to the same word
     - both are performed in acceptance order, and bytes of the later one win
   * - stores of two versions to the same word
     - each goes to its own version's copy. A load by ``W`` sees the youngest visible copy with the word written.
       The fold of committed copies, oldest first, leaves the younger version's bytes in the committed line. If the
       younger store wrote part of a 64-bit word first, the older store reports a violation.
   * - a store of a version being squashed
     - performed into its copy, which stays invisible, with a normal response
   * - a store of ``X`` in the pipeline when ``X`` commits
     - performed into ``X``'s copy, which is now a committed copy and visible to all accesses. ``X`` is not released
       before the store has left the pipeline and the store queue.
   * - stores that would fill the store queue
     - ``lsu_req_ready`` is low by the rule of the Maluku-L1D Specification, section Held slots, until a drained entry
       is freed
   * - a report and a commit of an older version in flight
     - the report may name the version that the commit has just made the head, which the core squashes all the same
   * - a commit of a version while a report naming it is decided, or a squash of it before the last cycle of the
       decision (the engine's decision cycle, or S3 for a miss)
     - no report is made for that version. The copy engine looks again, and a miss replays.
   * - a squash of a version in the last cycle of the decision of a report naming it
     - the report is made, and the core ignores it as a report of a version that it has already squashed
   * - a report and a commit of the named version in the pulse cycle
     - the commit is ignored, and the core squashes the version
   * - a report naming a version that the core has already squashed
     - the core ignores the report
   * - a store-conflict log entry and an engine event in one cycle
     - both are logged, in a free order

Lines and L2
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - a store and a probe to one line
     - a store accepted before the probe's first lookup is performed first. If its version is committed or is the
       head, its bytes are folded and are in the answer. Otherwise its copy is dropped and the oldest speculative
       version is reported. A later store finds the line invalid or shared, answers hit low and requests the line
       again.
   * - a fill and a store to one word
     - the store answers hit low and replays until the fill is installed, and is then performed on the installed line.
       An install waits while an undrained store-queue entry names its way.
   * - an access to a line in the cycles around its install
     - an access that read the tags before the install joins the fill and answers hit low, and no second request is
       sent
   * - two misses to one line
     - the second joins the first fill and answers hit low without a request
   * - two misses in one set
     - they reserve different victims. Each install reads and rewrites the tag row, so neither undoes the other.
   * - a miss to a line whose write-back awaits its acknowledgment
     - answers hit low and replays until the acknowledgment has taken effect
   * - a probe and a fill of the same line
     - L2 sends no such probe while the fill's beats are in flight, and a probe after the last beat waits for the
       install
   * - a probe between a miss and its fill
     - the probe finds the line absent (or shared for an upgrade) and answers accordingly, and the later fill
       installs the state that it grants
   * - a probe and a write-back of the same line
     - the write-back leaves first on ``l2_wb``, and the answer is op 2 with bit 34 = 0. This holds while the
       write-back is in flight and while it awaits its acknowledgment.
   * - a probe of a reserved victim
     - a dirty victim is evicted first, so its write-back leaves first and the answer is op 2 with bit 34 = 0. A
       clean victim is answered from the line.
   * - a probe while buffer 0 holds a write-back
     - the probe's job starts once the write-back's beats have left, without waiting for the acknowledgment
   * - a probe and held slots of other jobs
     - served by priority within the bound of the Maluku-L1D Specification, section Jobs
   * - a fill beat and a write-back acknowledgment
     - told apart by ``l2_fill_id``, since ID 0 is always an acknowledgment
   * - a line with read bits of a live speculative version leaving the cache
     - only a miss or a request for room of the head takes such a line, and the oldest speculative version is
       reported (kind 2) when the line is chosen. A load of another version to a reserved victim replays, so no
       read bits are added after the choice.
   * - a downgrade probe of a line with read bits of a live speculative version
     - no report unless a copy of a live speculative version is dropped, since the line keeps its read bits
   * - an access in S2 while a miss in the same set is in S3
     - a store, or a load of a version other than the head, replays, since the miss may take the way that it reads

Registers and resets
--------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - an AHB access while the core is in reset
     - ``CONFIG`` and ``LOG`` answer ERROR with no effect. ``ID``, ``STATUS`` and ``IRQ_ENABLE`` are served, and
       ``STATUS`` shows ``CORE_IN_RESET``
   * - an AHB access while the fabric is in reset
     - ignored with ``ahb_hreadyout`` high
   * - a ``CONFIG`` write in flight when the core reset asserts
     - the write is lost, a write still waiting answers ERROR, and core register and fabric copy both return to their
       reset value
   * - a ``CONFIG`` write in flight when the fabric reset asserts
     - the write is lost, and core register and fabric copy both return to their reset value
   * - two ``CONFIG`` writes close together
     - the second waits until the first has reached the core, and the core takes both in order
   * - a ``LOG`` read and a push in one cycle
     - the read returns the oldest entry the fabric side sees, or zero if it sees none. The new entry is returned by a
       later read
   * - a write of 1 to ``LOG_OVERFLOW`` and a new drop in one cycle
     - the flag stays set
   * - an event while the log is full
     - the event is not logged and ``LOG_OVERFLOW`` is set, while ``version_violation_*`` still pulses
   * - an event during a fabric reset alone
     - not logged, while ``version_violation_*`` still pulses. An event whose pulse comes from the second rising edge
       of ``core_clk`` after ``fabric_rst_n`` rises is logged and later read, even though the AHB port takes
       transfers only later (Maluku-L1D Specification, section Resets)
   * - a request in the first cycles after a reset
     - after ``core_rst_n``, no request is taken until ``lsu_req_ready`` rises at the end of the reset sweep. After
       ``fabric_rst_n`` alone, the load-store port is not affected, and an AHB transfer is ignored until the port
       takes transfers
