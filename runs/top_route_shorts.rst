Top route on the pipelined fill path
====================================

The top was rebuilt on the RTL with a register stage on the fill path to
every slice, per-slice lookup copies and the enable of the root clock gate
formed from registers, against the views of the rebuilt partitions.

Cause
-----

In the first pass detailed routing ended with 73 violations, 14 of them
shorts, all within about 7 x 3 um of the spine at (277 to 284, 216 to
219) um. That is above the hub between slices 2 and 3, where the global
routes were densest (up to 116% of what detailed routing can fill, 2.2% of
the die above 100%). The routing stage did not stop on them. Extraction
then refused the layout because of the shorts, so the stage failed with no
parasitics and no views. The router's last call leaves its wires in place,
and a further call goes on from them.

Fix
---

Detailed routing is called again while violations remain and their count
falls, at most three calls (``route_details`` in ``flow/setup.tcl``), in
the routing stage and in each repair round. In the second pass the count
went from 138 to 135 to 0. The top then went through the repair stage on
extracted parasitics (see the record on the repair of the partitions).

Results
-------

====================== ==================== ====================
Figure                 First pass           Second pass
====================== ==================== ====================
Router violations      73 (14 shorts)       0
Setup WNS SS, global   -89.2                -93.0
Setup WNS SS, routed   not extracted        -56.8 (TNS -4,656.3)
Hold WNS SS / FF       not extracted        26.4 / 8.9
Utilization            n/a                  25.1%
Spare reach            n/a                  19.8 um
====================== ==================== ====================

The repair rounds took setup from -69.5 to -56.8 ps and hold at FF from
1.9 to 8.9 ps. The last round changed nothing. Global routing leaves
8,228 gcell edges over the adjusted capacity, each with free tracks.

Flat timing of the three routed levels (``flat_timing.py``):

====================== ========= ==============================================
Check                  Slack     Worst path
====================== ========= ==============================================
Functional setup, SS   -81.1     ``u_read0.rsp_data[111]`` to ``rd0_rsp_data[111]``
Functional hold, SS    22.3      inside ``u_slice0``
Functional hold, FF    1.6       ``cand_data[48]`` to ``u_config.in_data[48]``
Shift setup, SS        -3,195.7  ``core_rst_n`` to the NoC reset synchronizer
Core skew, SS          100.4     491.6 to 592.0 ps over 64,956 clock pins
Core skew, FF          70.0      297.8 to 367.7 ps
====================== ========= ==============================================

The flat hold miss of the last build (-24.6 ps at FF) is gone, and skew
stays within 120 ps at both corners. The shift setup miss is the known
fault of the reset bound in the shift constraints.

What fails
----------

- The enable of the root clock gate. The busy terms of the read ports and
  the fill path are ORed from registers on the gated clock, which the
  tree clocks about 430 ps after the gate::

      590.3   clock network delay (propagated)
      590.3 ^ u_read1.in_flight[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      992.1 v u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      163.0   clock network delay (propagated)
      -56.8   slack (VIOLATED)

  Delaying the gate's clock delays these registers with it, so the layout
  cannot close the path. It needs a busy register on the free clock in
  the RTL, as the partitions have.
- The read row outputs of ``u_read0`` (-47.1 ps at the top, -81.1 ps flat).
  The registers are clocked at 592 ps at SS, 66 ps after the reference
  register, and drive about 300 um of wire to the west edge against a
  375 ps output budget. In the flat timing the reference is a slice
  register, which moves the miss to -81.1 ps. The top's registers are
  the latest sinks of the flat tree, so the top tree should aim its own
  registers at the partitions' mean insertion instead of their latest.

Not checked: sign-off, the project checks other than the flat timing, and
equivalence of the final netlists.
