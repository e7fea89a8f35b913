# the repair prices area against period; the partitions stand below their utilization target,
# so a near miss may take more area than the default allows
set_opt_config -area_per_period 20
