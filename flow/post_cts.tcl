# port budgets count from the mean clock arrival once the tree exists
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] constraints func.sdc]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
