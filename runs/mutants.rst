Surviving mutants of the changed RTL
====================================

The sign-off command's mutation check draws its mutants from the RTL, so the report check's change drew a new set.
In the release run s10 the bench caught 30 of 30 mutants of the whole draw and 17 of 20 of the control draw (bars
26 and 14). Four mutants had survived in run s9, one of the whole draw and three of the control draw:

.. code-block:: text

   31,all,survived,,"rtl/l1d_copy_engine.sv:1135: bit 2 of a constant inverted in 'JOB_ALLOC: begin', in the logic of u_copy_engine.alloc_busy"
   97,control,survived,,"rtl/l1d_lookup.sv:791: the value after 'if (!core_rst_sync_n) begin' stuck at 1, in the logic of u_lookup.oldest_spec_valid_q"
   98,control,survived,,"rtl/l1d_lookup.sv:907: 'lsu_store && !pa_valid[alloc_entry]' stuck at 1 as the condition of 'if (lsu_store && !pa_valid[alloc_entry]) begin', in the logic of u_lookup.pa_owner"
   104,control,survived,,"rtl/l1d_store_queue.sv:129: bit 0 of 'entry_version[tail_index] <= push_version' stuck at 0 as the condition of 'entry_version[tail_index] <= push_version', in the logic of u_store_queue.entry_version"

New bench cases
---------------

Two cases of the directed run were written from the specification, and each was seen to fail on a copy of the RTL
with its mutant applied by hand and to pass on the RTL itself, at four, six and eight line buffers.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Case
     - What it checks, and the failure on the mutated copy
   * - 31
     - ``alloc_held_slots``
     - A store that needs a new copy holds ``lsu_req_ready`` low for exactly its two allocation slots and one drain
       slot, and a second store into that copy for one. The mutant gives one allocation two jobs:
       ``store of word 0 held the port for 5 cycles, not 3``.
   * - 104
     - ``release_beside_queue``
     - Two IDs committed together are released in consecutive cycles while stores of a live version wait in the
       store queue over the end of the sweeper pass. The mutant makes a queue entry block the wrong ID:
       ``v3 released 6 cycles after v2, not in the next cycle``.

The case for mutant 104 catches it because stores land in queue entry 0 in this run. It does not cover every entry,
so a change to the earlier traffic of the directed run can move the stores away from that entry.

CI on commit 51aecb3, which holds both cases, ran the bench, coverage and mutation checks of the sign-off command:
30 of 30 of the whole draw and 18 of 20 of the control draw were caught.

Mutants left
------------

The draw of the RTL of release 1.1 (with the probe-ready fix of Maluku-L1D Design Review, point P1) holds the same
two survivors, 97 and 98, in run s13. Mutant 97 is proven equivalent to the released design by a sequential
equivalence run. Mutant 98 remains open, with no bench case and no proof.

Mutant 97
~~~~~~~~~

``make mutant-proofs``, which ``make ci`` runs, copies ``rtl/l1d_lookup.sv`` into the build folder under another
module name and applies a one-line edit (``formal/mutant97.sed``) that sets the reset value of
``oldest_spec_valid_q`` to 1. It stops unless the edit changes exactly one line. Yosys builds a miter of the released
and the mutated unit, with shared inputs and every output compared in every cycle. The unit's own assertions are
removed, each clock-gate latch becomes the enable of its registers (as ``formalff -declockgate`` does), and every
register starts at zero, as in the sign-off command's proofs. ABC's ``dprove`` then runs on one thread within 600 s,
and only "Networks are equivalent" passes. The inputs, the reset and ``scan_en`` among them, are free, so the proof
needs no rule of the interface. The unit is instantiated once and nothing else differs, so equal outputs of the unit
for every input sequence give equal ports of the block::

      line 811: oldest_spec_valid_q <= 1'b1;
      build/formal/97/miter : i/o = 2654/    1  lat = 3768  and =  84193  lev = 51
    Latch-corr (I=  4):   Latches =  1498. Nodes =  31711. Time =     0.33 sec
    K-step (K= 1,I=  5):  Latches =     0. Nodes =      0. Time =     4.88 sec
      Networks are equivalent.  Time =     5.92 sec
    mutant-proof-97: PASS: equivalent to the released l1d_lookup at its outputs from a start of zeros (25 s)

The proof covers the all-zero start. That any other common start behaves alike rests on reading the RTL: the
register is loaded in every cycle out of reset. The proof was seen to fail on a bad input: ``bad-mutant-proof`` (in
``make check-bad-inputs``) runs it with the reset value of ``s3_valid`` at 1, which the response port shows, and
the run ends "Networks are not equivalent" in under a second.

Mutant 98
~~~~~~~~~

The same miter of the lookup unit alone is not equivalent. The counterexample takes 5 cycles: two stores of
different versions fill both pending allocations, and a later access rewrites the owner of entry 1, which changes the
versions that the pipeline reports as in flight. That output feeds only the block on ID release. A difference at the
ports therefore needs one of two IDs to be otherwise ready for release while entry 1 is valid: the lost owner, or the
version written in its place. Both had an access accepted at or after the store that made the entry. No access is
accepted once a version has retired (Maluku-L1D Specification, section States and commands), and a release needs a
whole sweeper pass that started after the retirement. The sweeper is not chosen while an allocation waits, and the
set counter advances only on a decision with none, so no pass ends while such an entry is valid. The lost owner's
store also waits in the store queue until it drains, and drains come after allocations. Squashes, commits between
the two stores, ID reuse and replays change only the time of retirement, so no legal sequence was found that shows
the mutant, and no bench case can be written for it. With the four-entry table of release 1.6 the mutant rewrites
the owner of entry 0 once all four entries are valid, and the argument is the same.

``make mutant-proof-98`` checks that claim on the whole block. A checker beside the RTL models the mutant's owners
and asserts that the mutant's release decision equals the block's in every cycle. The macros, the store queue, the
line buffers and the fabric side are cut, and their outputs are free in every cycle. There is one core reset at the
start, ``scan_en`` and ``scan_mode`` are 0, and an accepted access must be of an active version or of one whose start
is registered (Maluku-L1D Interface, section Load-store port). The engine is property-directed reachability on one
thread, and the run, on release 1.4's RTL with its two-entry table, ended undecided::

    SBY 22:37:44 [build/formal/98] Reached TIMEOUT (3600 seconds). Terminating all subprocesses.
    mutant-proof-98: FAIL: TIMEOUT (exit 8) after 3601 s, no counterexample within 154 cycles

The reset sweep and one pass take about 450 cycles, so no ID is released within the 154 cycles reached, and the run
says nothing about the mutant. A run with ABC's own preprocessing (``scorr``, then ``pdr``) reached 139 cycles in
3,000 s, also undecided. The target is not part of ``make ci`` or ``make signoff``, and it has not been seen to find a
counterexample on a bad input, since no release lies within its reach. Mutant 98 stays open until a proof with
invariants of the sweeper and the allocation jobs is written.

Mutants of release 1.5
----------------------

The five mends of release 1.5 (Maluku-L1D Design Review, points P4 to P8) left the draw as it was, but moved the
bench's random traffic, and two mutants that the earlier traffic had caught survived on the mended RTL (sign-off
command's mutation check in CI on commit a7103ed, and in the release run r31): 29 of 30 of the whole draw, with
mutant 20 surviving, and 17 of 20 of the control draw, with mutants 97, 98 and 104 surviving.

* Mutant 20 drops bit 63 of the merge of S3's metadata write into the row that S2 reads, in row 3, the write bits:
  write bit 7 of way 7. Case ``store_then_load_way_7`` of the directed run fills ways 0 to 6 of a set, so that the
  head's copy takes way 7, and loads word 7 one cycle behind each of three stores to it. With the mutant the load
  takes that half of the word from the committed line
  (``load of 0002b04e70 by v37: word 7 is 63d6ba743504e048, expected 9100dd3fe498a9f7``).
* Mutant 104 leaves bit 4 of store-queue entry 0's version unwritten, so an entry of a version with bit 4 set holds
  up the ID 16 below it. Case ``release_beside_each_entry`` of the directed run commits two IDs for one sweeper pass,
  the store owner's ID differing from the second only in bit 4, and fills all eight entries in rounds that leave
  each entry waiting over a pass's last job in turn. The existing rule that the second ID is released in the cycle
  after the first then fails (``v37 released 5 cycles after v36, not in the next cycle``). Case
  ``release_beside_queue`` no longer reached entry 0, because the sweeper's jobs now start after 32 busy cycles
  about as often as at an idle one.

The bench, coverage and mutation checks of the sign-off command on commit 235a786, which holds both cases, passed
and caught mutants 20 and 104 in the directed run: 30 of 30 of the whole draw and 18 of 20 of the control draw, with
97 and 98 surviving as before. Mutant 109 went from caught to hung in the resets run, which also counts as caught. A hand-made
mutant of the same merge line in row 2 (read bit 7 of way 7), which the draw does not hold, is caught by no run; the
dirty bit of way 7 in row 0 is caught by two random runs and the probes run. Both cases came after the release
commit, so run r31's sign-off ran the bench without them.

Mutants of release 1.6
----------------------

The mend of release 1.6 (point P9) changes the expressions of the pending-allocation table and the ready rule. The
draw stayed as it was, and mutant 98 is still the stuck condition of the owner write (``rtl/l1d_lookup.sv:906``).
The design, bench, coverage and mutation checks of the sign-off command on the mended RTL (run m35, commit 18ddf92)
and the release run r32 (commit 2a601b7, every level) caught 30 of 30 of the whole draw and 18 of 20 of the control
draw, with 97 and 98 surviving. ``make mutant-proof-98`` was not run on the mended RTL.

Transfer rule of the AHB port
-----------------------------

A one-line fault of the AHB port's transfer rule, ``transfer = ahb_hsel || ahb_hready && ahb_htrans[1]`` in place of
``ahb_hsel && ahb_hready && ahb_htrans[1]`` (``rtl/l1d_ahb_port.sv``, line 86), passed all nine runs of the bench at
commit 1c64095. The bench's master drove ``ahb_hsel`` high only with NONSEQ and IDLE only with ``ahb_hsel`` low, and
``ahb_hready`` was the block's own ``ahb_hreadyout``, so no address phase that the port must ignore ever reached it.
The sign-off command's draw holds no mutant of this line.

Case ``ahb_transfer_start`` of the ``ahb`` run (commit 59aace3) adds a second slave on the bench's fabric bus, whose
data phase can insert wait states, and drives ``ahb_hready`` from it while it owns the data phase. With eight
entries in the log, its overflow flag set and ``LOG_IRQ`` on, the case drives back-to-back address phases that must
not be taken: NONSEQ and SEQ to the second slave at addresses whose offsets hit the block's registers, IDLE and BUSY
with ``ahb_hsel`` high, and transfers of the block held while the second slave waits. They are writes of ``CONFIG``,
``IRQ_ENABLE`` and ``STATUS``, reads of ``LOG`` and transfers of other sizes than a word. Reads of the block between
them, SEQ beats of bursts among them and a register check at the end show any transfer taken by mistake, and in every
cycle with no data phase of its own the block must answer ready and OKAY with ``ahb_irq`` as ``IRQ_ENABLE`` says.

The case was run on the RTL and on five copies of it, each with line 86 changed, with the bench's ``ahb`` run at
1.0 ns (run a1). Every error of the failing runs comes from the new case.

==================================================  =====================================================================
Line 86                                             ``+test=ahb``
==================================================  =====================================================================
``ahb_hsel && ahb_hready && ahb_htrans[1]`` (RTL)   passes, also at 0.909 ns; the other eight runs pass at 1.0 ns
``ahb_hsel || ahb_hready && ahb_htrans[1]``         fails, 48 errors; with the bench of commit 1c64095 all nine runs pass
``ahb_hready && ahb_htrans[1]``                     fails, 43 errors
``ahb_hsel && ahb_htrans[1]``                       fails, 9 errors, all in the held address phases
``ahb_hsel && ahb_hready``                          fails, 36 errors
``ahb_hsel && ahb_hready && ahb_htrans == 2'b10``   fails, 17 errors, all in the SEQ beats
==================================================  =====================================================================

The first errors of the fault above are
``transfer rule, to the second slave: NONSEQ read of 00000004 (size 2) to this block answered after 0 wait states
with hresp 0 and data 00000000, expected 00000003`` (the second slave's ``CONFIG`` write was taken) and
``ahb_irq 0, expected 1 from IRQ_ENABLE with the log not empty``. Without ``ahb_hready`` the held ``LOG`` read is
taken in every wait cycle (``data 80344e04, expected 80354e01``, three entries lost).

The ``ahb`` run grew from 35,388 to 36,379 ``core_clk`` cycles, and the nine runs one after another took 6.85 s
against 6.83 s. The sign-off command's lock, design, bench, coverage and mutation checks on commit 59aace3 (run m36)
passed, with 100% of lines and branches, 30 of 30 mutants of the whole draw and 18 of 20 of the control draw, 97 and
98 surviving as before.

The second slave answers OKAY with a fixed number of wait states. It never answers ERROR, and no ``CONFIG`` write of
the block waits in its own wait states with the next address phase held behind it, so these two paths of the
transfer rule are not driven.

Run r33, one ``make signoff`` from a clean clone of commit d5a4cf2, which holds the case, ran the bench on the RTL and
on the synthesized and routed netlists of all three levels (sign-off's bench and gate-level checks) and printed
SIGNOFF PASS for each. Its check lines, slack, drop, goal figures and own checks are equal to run r32's, and the
figures that it recorded are equal to those of run r32 in ``runs/signoff.csv`` (``runs/signoff_r33.txt``).
