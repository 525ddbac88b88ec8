# One mode a session, so that the two modes' constraints never mix.
set checkpoint [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/flow/6_final.odb"}]
source flow/lib.tcl
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views/base"}]
set mode $::env(VIEW_MODE)

# read_sdc rather than the flow's read_constraints, because in shift mode
# the reset synchronizers' first stages stay unconstrained on purpose
set ::clock_tree_built 1
read_sdc constraints/lanciano_ddc_$mode.sdc
write_sdc -no_timestamp $views/${top}_$mode.sdc
