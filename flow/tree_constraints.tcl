# the first timing update warns of arcs that the fast library lacks; it runs
# here, so that the check of the constraints below sees only their own warnings
estimate_parasitics -placement
report_worst_slack -max -digits 1

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
