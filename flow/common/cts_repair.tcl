# Constraints on the built tree
# The port budgets count from the tree's mean arrival, so the level's SDC is
# read again once the tree stands, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Chains free during repair
# The functional mode holds the shift enable at 0. Released here, each chain's
# flop-to-flop paths are timed for hold on its functional clock, so hold
# repair covers the shift paths too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
