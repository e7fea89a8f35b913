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
routed_repair        rwp_slice GDS            -29.9    -456.7    -6.9     0         0     12,115    6989c04
routed_repair        rwp_slice GDS            -6.4     -18.2     2.0      0         0     12,304    6989c04
routed_repair        rwp_pred  GDS            26.0     0.0       8.1      0         0     3,700     6989c04
top_route_shorts     rwp_top   detailed route n/a      n/a       n/a      5,486     73    n/a       6989c04
top_route_shorts     rwp_top   GDS            -56.8    -4,656.3  8.9      8,228     0     15,364    6989c04
final_closure        rwp_slice GDS            0.5      0.0       -0.4      0         0     12,519    2aa0796
final_closure        rwp_pred  GDS            22.0     0.0       3.4       0         0     3,700     2aa0796
final_closure        rwp_top   GDS            0.9      0.0       9.2       n/a       0     15,469    2aa0796
signoff_first_pass   rwp_slice GDS            2.2      0.0       0.2       0         0     12,416    5b44c19
signoff_first_pass   rwp_pred  GDS            19.6     0.0       6.6       0         0     3,736     5b44c19
signoff_first_pass   rwp_top   GDS            7.1      0.0       7.1       n/a       0     15,670    5b44c19
closure_outlines_ir  rwp_slice GDS            0.5      0.0       4.8       147       0     12,603    22ecfdb
closure_outlines_ir  rwp_pred  GDS            22.5     0.0       5.7       n/a       0     3,730     22ecfdb
closure_outlines_ir  rwp_top   GDS            15.7     0.0       3.9       n/a       0     15,312    22ecfdb
closure_outlines_ir  rwp_slice GDS            0.0      0.0       7.8       113       0     12,659    956e4e2
closure_outlines_ir  rwp_pred  GDS            23.8     0.0       6.2       1         0     3,728     956e4e2
closure_outlines_ir  rwp_top   GDS            26.3     0.0       7.9       1,715     0     15,880    956e4e2
signoff_closure      rwp_slice GDS            0.0      0.0       7.8       113       0     12,659    b0a318d
signoff_closure      rwp_pred  GDS            23.8     0.0       6.2       1         0     3,728     b0a318d
signoff_closure      rwp_top   GDS            13.9     0.0       8.4       1,734     0     15,462    b0a318d
release              rwp_top   B0 GDS         13.9     0.0       8.4       n/a       0     15,462    b4d3db2
release_1_0_1        rwp_slice GDS            0.0      0.0       7.8       113       0     12,659    c089de9
release_1_0_1        rwp_pred  GDS            23.8     0.0       6.2       1         0     3,728     c089de9
release_1_0_1        rwp_top   GDS            13.9     0.0       8.4       1,734     0     15,462    c089de9
release_1_0_1        rwp_pred  B0 GDS         14.2     0.0       6.2       n/a       0     3,728     c089de9
release_1_0_1        rwp_top   B0 GDS         13.9     0.0       8.4       n/a       0     15,462    c089de9
rtl_repairs          rwp_slice GDS            0.0      0.0       7.8       113       0     12,659    3f0a441
rtl_repairs          rwp_pred  GDS            22.8     0.0       5.3       4         0     3,822     3f0a441
rtl_repairs          rwp_top   GDS            13.2     0.0       7.5       4,230     0     15,729    3f0a441
rtl_repairs          rwp_pred  B0 GDS         6.6      0.0       5.2       n/a       0     3,822     3f0a441
rtl_repairs          rwp_top   B0 GDS         13.2     0.0       7.5       n/a       0     15,729    3f0a441
==================== ========= ============== ======== ========= ======== ========= ===== ========= =======

The ``release`` row is the B0 top's metal-only stage after its slew fix;
its area is that of A0, since B0 adds no instance. The ``release_1_0_1``
rows are the build of record *Release 1.0.1*, which streams without time
stamps. Its DEF files equal those of a clean build at 4ffe46a, and its
figures those of ``signoff_closure``. The ``rtl_repairs`` rows are the
layouts of record *RTL repairs at both revisions*. The slice's inputs did
not change, and its GDS has the digest of ``release_1_0_1``.

The top's spine was 47.52 um in the first two runs and 84.24 um after.
The global route of the top in ``top_spine_congestion`` failed, so its
slack is that after the clock tree. The records of the enable of the root
clock gate (``root_gate_enable``) explain the worst path of every level.
The flow's own changes were not yet committed at the time of the runs.

In ``routed_repair`` the first slice row is the committed flow and the
second adds the repair stage on extracted parasitics. The first top row
of ``top_route_shorts`` stopped at extraction. Overflow there counts the
gcell edges over the adjusted capacity, all with free tracks.
