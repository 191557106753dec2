# PORT BUDGETS ON THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now. The SDC is read again
# with the tree marked as built, and setup and hold are repaired against it in place of the stock repair.
set ::clock_tree_built 1
read_sdc $::env(LOOKUP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
