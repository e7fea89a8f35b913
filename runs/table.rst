Runs
====

Slack in ps at SS on the stage's own parasitics (placement estimate,
global routes or extraction), hold as the worse of SS and FF. Overflow is
that of the last global route against the adjusted capacity, DRC the
router's count on the finished layout, area the standard-cell area
without fillers and taps.

==================== ========= ============== ======== ========= ======== ========= ===== ========= =======
Run                  Level     Stage reached  WNS      TNS       Hold WNS Overflow  DRC   Area um2  Commit
==================== ========= ============== ======== ========= ======== ========= ===== ========= =======
top_spare_reach      rwp_top   placement      70.0     0.0       n/a      n/a       n/a   12,677    ed3b061
top_spine_congestion rwp_top   global route   -349.5   -2,474.2  6.1      323,075   n/a   n/a       ed3b061
first_routes         rwp_slice GDS            -226.9   -339.1    5.9      0         0     10,473    d91ec43
first_routes         rwp_pred  GDS            -123.8   -123.8    6.0      0         0     3,647     d91ec43
first_routes         rwp_top   GDS            -324.1   -46,703.7 -1.8     3,797     0     15,166    d91ec43
==================== ========= ============== ======== ========= ======== ========= ===== ========= =======

The top's spine was 47.52 um in the first two runs and 84.24 um after.
The global route of the top in ``top_spine_congestion`` failed, so its
slack is that after the clock tree. The records of the enable of the root
clock gate (``root_gate_enable``) explain the worst path of every level.
The flow's own changes were not yet committed at the time of the runs.
