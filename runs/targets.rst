Targets measured by the project checks
======================================

The project checks in ``signoff/checks`` measure the specification's targets
that the sign-off command leaves out. They were run on one build of every
level. The slice and the predictor were routed after the slice's clock-gate
enable was formed from free-clock pin registers (routed setup WNS -29.9 ps and
-130.4 ps at SS). The top was routed in ``first_routes`` against the partition
views of that run (setup WNS -324.1 ps), so the flat figures combine
partitions and a top that were not routed against each other. Every memory
has typical timing only, so the skew and flat slack are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 12 16

   * - Target
     - Limit
     - Measured
     - Level
     - Verdict
   * - SLVT cells
     - at most 35%
     - 11.2% (8,670 of 77,589)
     - rwp_slice
     - met
   * - SLVT cells
     - at most 35%
     - 5.1% (1,205 of 23,658)
     - rwp_pred
     - met
   * - SLVT cells
     - at most 35%
     - 12.5% (13,712 of 109,757)
     - rwp_top
     - met
   * - Spare cell area
     - at least 2%
     - 2.51% of 10,493 um2
     - rwp_slice
     - met
   * - Spare cell area
     - at least 2%
     - 2.60% of 3,688 um2
     - rwp_pred
     - met
   * - Spare cell area
     - at least 2%
     - 2.52% of 15,166 um2
     - rwp_top
     - met
   * - Farthest cell from a kit
     - 20 um
     - 13.9 um (132 kits)
     - rwp_slice
     - met
   * - Farthest cell from a kit
     - 20 um
     - 10.5 um (48 kits)
     - rwp_pred
     - met
   * - Farthest cell from a kit
     - 20 um
     - 15.5 um (191 kits)
     - rwp_top
     - met
   * - Plain channels between partitions
     - at most 12 um
     - 4.32 um (two channels beside the predictor)
     - rwp_top
     - met
   * - Core clock skew across the hierarchy, SS
     - at most 120 ps
     - 112.1 ps over 58,257 clock pins
     - flat
     - met
   * - Core clock skew across the hierarchy, FF
     - at most 120 ps
     - 70.4 ps
     - flat
     - met
   * - Idle over full-load standard-cell power
     - at most 15%
     - 4.9% (8.11 mW over 165.33 mW at TT)
     - flat
     - met
   * - Scan shift
     - every chain
     - 11 chains of 856 to 864 flops, 9,496 flops
     - rwp_slice
     - met
   * - Scan shift
     - every chain
     - 6 chains of 833 to 838 flops, 5,023 flops
     - rwp_pred
     - met
   * - Scan shift
     - every chain
     - 70 chains, 58,546 flops with the partition copies
     - rwp_top
     - met
   * - Control outputs after reset
     - never unknown
     - 12 outputs known in all 200 cycles
     - rwp_top RTL
     - met

At SS the earliest core clock arrives at 447.0 ps, at a read queue register
of slice 3, and the latest at 559.0 ps, at the second stage of the top's core
reset synchronizer, which is clocked ahead of the root clock gate. The
spread leaves 7.9 ps of margin, so a new top tree must be checked flat again.

Flat timing
-----------

The flat worst paths are given beside each level's own routed figures (ps).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Check
     - Flat
     - rwp_slice
     - rwp_pred
     - rwp_top
     - Worst flat path
   * - Functional setup, SS
     - -290.9
     - -29.9
     - -130.4
     - -324.1
     - ``rd1_req_valid`` to the top's root clock gate
   * - Functional hold, SS
     - 2.3
     - 8.6
     - 28.0
     - 22.8
     - ``rd3_req_x[0]`` to ``u_read3.in_x[0]``
   * - Functional hold, FF
     - -24.6
     - 0.5
     - 9.3
     - -1.8
     - ``rd3_req_x[0]`` to ``u_read3.in_x[0]``
   * - Scan shift setup, SS
     - -3,349.8
     - n/a
     - n/a
     - n/a
     - ``core_rst_n`` to ``u_noc.u_core_reset_sync.stage1``
   * - Scan shift hold, SS
     - 2.3
     - n/a
     - n/a
     - n/a
     - ``rd3_req_x[0]`` to ``u_read3.in_x[0]``
   * - Scan shift hold, FF
     - -24.6
     - n/a
     - n/a
     - n/a
     - ``rd3_req_x[0]`` to ``u_read3.in_x[0]``

The functional setup miss is the one that each level's records already
explain (the enable of the root clock gate). Flat hold at FF is 22.8 ps worse
than the top's own figure on the read request inputs. In the flat timing the
mean-arrival reference of the input budget is a register of slice 3
(``u_fill_pool.data[3][111]``), whose clock arrives at 266.0 ps, while
``u_read3.in_x[0]`` is clocked at 333.6 ps::

       0.0  266.0 v input external delay
     325.0   data arrival time
     349.7   data required time
     -24.6   slack (VIOLATED)

The top's own timing takes the reference among its own registers. Which
reference the port budgets should use across the hierarchy is open.

In the scan shift mode the SDC bounds the crossing from ``core_rst_n`` to the
NoC reset synchronizer by a maximum delay of one core period, while the same
port carries the shift mode's input delay of 3,000 ps::

    3000.0 3511.8 ^ input external delay
     833.3  833.3   max_delay
           -3349.8   slack (VIOLATED)

The bound should not count the port's input delay in that mode. This is a
constraint fault, not a layout one, and it also stands in the top's own
timing.

What was not checked
--------------------

The flat and power sessions take every memory's typical view at every
corner. Idle power is at TT only. The reset simulation runs on the RTL, not
on the final netlist. The levels were not routed against each other, so the
checks must be run again on one consistent build before sign-off.
