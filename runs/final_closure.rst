Closure of the input budgets at the partitions
==============================================

After the port buffers went in, the routed slice missed setup by 15.1 ps and
then by 16.0 ps. The failing paths all ran from a valid input through the
load enables of its pin registers (``lk_valid[1]`` to ``lk_row_q``,
``al_valid`` to ``al_tag_q``, later ``fw_valid[0]`` to ``fw_entry_q``): a
valid bit that fans out to 30 or more load enables, with hold buffers on its
trunk, does not fit the 208 ps left inside the partition by the 600 ps input
budget.

The lookup, allocation and fill-row fields now load every cycle. The next
stage reads them only in the cycle after their valid bit was captured, so
the change is invisible at the ports; the slice's own testbench and the
top's twelve runs give the same results. The same rebuild carries the fix of
the slice's completion reporter (one pending completion per entry).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS before (ps)
     - after (ps)
     - Hold at FF after (ps)
   * - rwp_slice
     - -16.0 (TNS -2,353)
     - +0.5
     - -0.4
   * - rwp_pred
     - +22.0
     - +22.0
     - +3.4
   * - rwp_top
     - +7.7
     - +0.9
     - +9.2

One hold endpoint of the slice at FF stays 0.4 ps short (``fp_valid`` to
``fp_ty_q``) and stands in the pending list. Flat timing across the
hierarchy (``signoff/checks/flat_timing.py``) gives 78.9 ps of core skew at
SS, setup -59.4 ps from ``u_read2.ready_reg`` to ``rd2_req_ready`` and a
shift-mode hold miss of 4.4 ps at FF on the NoC reset synchronizer; both
misses are pending.
