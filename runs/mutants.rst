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

No bench case was written for mutants 97 and 98, because no port can see them. Both conclusions rest on reading the
RTL and were not proven by a tool.

* Mutant 97 gives ``oldest_spec_valid_q`` a reset value of 1. The register is loaded in every cycle out of reset, so
  the value lives only during reset and in the first cycle after it. It is read only by ``miss_report`` and
  ``miss_blocked``, which reach the ports through ``miss_valid``, and ``miss_valid`` needs ``s3_valid``, which is
  reset in the same block and is 0 in those cycles.
* Mutant 98 lets ``pa_owner`` of a pending allocation be rewritten while both entries are valid. ``pa_owner`` feeds
  only the block on ID release. The wrong owner is always the version of one of the latest accepted accesses, and
  the lost owner is the version whose store made the entry. Every lookup job, the sweeper's included, writes the
  pending allocations before it decides, so the entry is written and freed long before either ID can be released,
  which needs a whole sweeper pass after the ID retired. Only an access long after its version retired, which the
  interface forbids, could show the difference.
