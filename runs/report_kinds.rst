Violation report kinds in the random runs
=========================================

The kind of a violation report is carried only by the violation log, so the random runs counted reports without
telling their kinds apart, and no report was compared with what its kind predicts. The random runs now read ``LOG``
back to back over the AHB port while their traffic runs, and pair every entry in order with the event that pushed
it: a store conflict (kind 0) with the store answered with a violation in that cycle, and a report with its pulse on
``version_violation_valid``. The reads draw no random numbers, so a run's traffic is the same with them as without
them.

Checks
------

A store conflict's entry must hold the storing version and the set and low tag bits of its store. A report's entry
must carry kind 1, 2 or 3 and the version of the pulse, and the report is then judged against the pulse and the
reference model as it stood 2 cycles before the pulse, with the age of the named version also taken 10 cycles before
it. The named version is the oldest speculative one when at most one active version is older at the later point and
at least one is older at the earlier point.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report
     - Check
   * - every kind
     - the named version is active 2 cycles before the pulse
   * - a pulse in the cycle of a response
     - a miss that evicts: kind 2, the missing line in the entry, the access answered hit low, its version older
       than the named one, and the named one the oldest speculative version
   * - kind 1
     - a probe of the logged line outstanding at the pulse, and the oldest speculative version named, or a version
       reported before
   * - kind 2 of the copy engine
     - the oldest speculative version named
   * - kind 3
     - the named version wrote a word of the logged line, and no active version younger than it holds a copy in the
       set

The run fails when an entry does not match its event, when ``LOG_OVERFLOW`` is set after such an entry (the pairing
then stops), when an event's entry is not read within 2,000 cycles, or when a report read from the log was not
judged by the end of the run. Each random run prints the count of each kind and how many reports of each kind named
a version squashed up to 4 cycles before the pulse::

    random: violation reports kind 1 54, kind 2 17, kind 3 31, store conflicts logged 35
    random: reports of versions squashed up to 4 cycles before the pulse: kind 1 9, kind 2 2, kind 3 0

Aimed phases
------------

With the log read on the unchanged traffic, the aimed runs reached kind 1 only, apart from 5 kind 2 reports in
seed 3, and no run reached kind 3. That traffic has few speculative versions. In seed 1 no version or only the head
was active in 66% of the cycles, since IDs come free only after a sweeper pass and the sweeper was at work in 51% of
the cycles. A set that stores of several versions fill also keeps copies of committed versions, which only requests
for room and the sweeper fold, so the head's request for room found a copy to fold and no overflow followed.

The aimed runs therefore keep their 30,000 cycles unchanged and add two phases of 10,000 cycles, without probes and
with commits at 10 and squashes at 3 per mille of the cycles (30 and 8 before). In each phase 80% of the accesses go
to a set that no working line uses, 40% of them by the head and the others by the youngest version:

* kind 2: loads over ten lines of one set. A miss of the head there evicts a line that a speculative version has
  read. After 20% of the head's loads there the oldest speculative version is squashed 1 to 4 cycles after the
  acceptance, so that the miss's check of the registered squash either suppresses the report or leaves it to be
  ignored.
* kind 3: whole stores of the youngest version to four lines of another set in turn, and loads of the head of a
  fifth line there. The four lines and four live copies fill the set, so the head's miss finds no victim and its
  request for room nothing to fold or evict. The report pulses mostly 6 to 24 cycles after the head's load.

An aimed run fails when it reaches no report of one of kinds 1 to 3.

Results
-------

Bench of commit 3abeb3b, four line buffers, ``+period_ns=1``. The columns before are the traffic of commit a98a367
with the log read (commit 495da98). Seconds are wall time of the run alone, on a loaded machine.

==========================  ================  ================  ================  ================  ============
Run                         Kinds 1, 2, 3     Near a squash     Store conflicts   Report checks     Seconds
==========================  ================  ================  ================  ================  ============
random, seed 1, before      54, 0, 0          9, 0, 0           25                54                0.37
random, seed 1              54, 17, 31        9, 2, 0           35                102               0.55 to 0.94
random, seed 2, before      46, 0, 0          4, 0, 0           34                46                0.35
random, seed 2              46, 18, 30        4, 4, 1           57                94                0.57 to 0.94
random, seed 3, before      40, 5, 0          7, 0, 0           35                45                0.32
random, seed 3              40, 19, 29        6, 4, 0           62                88                0.55 to 0.95
random, seed 1, plain       0, 0, 0           0, 0, 0           128               0                 0.3 to 0.5
==========================  ================  ================  ================  ================  ============

The plain run's traffic and every line it printed before are unchanged, as are the workload, directed, probes,
resets and ahb runs, whose logs are equal to those before the change. All nine runs pass at ``+period_ns`` of 0.8,
0.909, 1 and 1.25 with the same counts, and at 1 on the ECO's patched copy. The random runs pass at six and eight line
buffers (kinds 47, 8, 30, 43, 15, 18 and 70, 15, 24 at six, and 50, 11, 24, 44, 11, 26 and 55, 15, 25 at eight).
Seeds 1 to 24 of the aimed run all pass, with 10 to 24 kind 2 and 8 to 33 kind 3 reports each. The nine runs take
about 7 to 9 s together.

Bad inputs
----------

Each copy of the RTL below has one change and was built with the bench of commit 3abeb3b and with that of commit
a98a367. No random run of the earlier bench fails on any of them. With the new bench each fails the three aimed
runs, and the plain run where it says so:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change in the copy
     - First error in seed 1
   * - kind 3 names the oldest live copy's owner (``fact_before`` for ``fact_after``)
     - ``kind 3 report of v35 at cycle 40593: v36 holds a younger copy in set 55``
   * - kind 3 logs the requester's line (``report_tag`` from ``job_tag``)
     - ``kind 3 report of v36 at cycle 40593: v36 wrote no word of set 55 tag 2544``
   * - a miss's eviction names the missing version (``s3_version``)
     - ``kind 2 report of v17 at cycle 30555: the missing version v17 is not older than the version reported``
   * - a miss's eviction logged as kind 3
     - ``kind 3 report of v43 at cycle 30555: the pulse came with the response of the miss of v17 to line 0000b021a``
   * - every event logs tag bits 16 to 1
     - ``log entry 843f00ae for the store conflict of v16 to line 00000573f at cycle 570``, also in the plain run
   * - no overflow report (``1'b0 &&`` before its condition)
     - ``no kind 3 report, though the run aims at them``
   * - the miss's report check ignores the registered squash
     - ``report of v27 at cycle 37818, squashed at cycle 37816``, in seed 1 only

Only the random runs were run on these copies.

Sign-off
--------

``signoff run --only design,bench,coverage,mutants`` on commit 3abeb3b passed every item: the nine runs (8.0 s of
simulation), 100% of the 1,574 lines and 530 branches with the one guard excluded as before, and 30 of 30 mutants of
the whole draw and 18 of 20 of the control draw caught. The survivors are 97 and 98, as in run s16, so no mutant
caught before was lost and none was newly caught. Mutant 20 is still caught by the plain run. Mutants 14 (one address
bit of the tag macro inverted at every access) and 15 (a data macro's chip enable stuck at 1) survived and were set
aside by the command's rule and redrawn. The bench of commit a98a367, built on the command's mutated netlist, passes
all nine runs with either of them too, and fails the plain run with mutant 20.

Not checked
-----------

* A kind 2 report of the copy engine is checked for its version only. The model does not track which lines the
  cache holds, and read bits of a squashed reader can make a report without a live reader, which the rules allow.
* The kind 3 check leaves out versions reported before the pulse, since a probe may have dropped their copies, and
  copies begun in the 10 cycles before it, which the engine's lookup may not have seen. That the requester was the
  head is not checked.
* That every report that the rules require is made is checked for probes and through missed store conflicts only,
  as before.
* Kind 3 reports of squashed versions are rare in the random runs (0 or 1 each). The engine's check of the
  registered squash, which kind 3 shares with kind 1, is reached by kind 1 reports.
* The log is read about once in two ``fabric_clk`` cycles. With the fabric clock 20 times slower than the core
  clock the plain run's log overflowed and the run failed, as it must. At the functional ratio of 2.5 at most 3
  events waited to be read.
