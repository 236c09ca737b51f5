# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
    foreach file [corner_libraries [dict get {slow SS fast FF} $corner]] {
        read_liberty -corner $corner $file
    }
}

# HOOKS
# Commands of the router's own live in tools/hooks, one file for each point of a stage.
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}
