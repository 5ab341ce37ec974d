source [file join [file dirname [file normalize [info script]]] region_hooks.tcl]

# ROUTER SNAPSHOTS
# The router writes no database before its last pass, and on this block it has not finished
# in the time of a run. A snapshot after every pass keeps the last pass that a stopped run
# reached. Snapshots change the routed result slightly, so they are always on.
set snapshot_dir $::env(RESULTS_DIR)/route_snapshots
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
