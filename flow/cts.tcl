# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the registers, which the constraints work
# out only once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
