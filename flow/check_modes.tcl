source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl

# SIGN-OFF MODE
# The flow times with scan_en free. Sign-off's modes hold it by case analysis, which selects
# the scan flops' functional setup arcs, and those are longer for RVT flops. Each mode is
# therefore judged on its own, on the final database and its SPEF, at both corners.
set mode $::env(GATE_MODE)
set database $build/final/$top.odb
set spef $build/final/$top.spef
foreach file [list $database $spef] {
    if {![file exists $file]} { puts "FAIL     slack        missing $file"; exit 1 }
}
read_db $database
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/$mode.sdc
read_spef $spef

with_output_to_variable text {report_worst_slack -max -digits 1}
if {![regexp {worst slack max (\S+)} $text -> setup]} { puts "FAIL     slack        $mode mode: no setup figure"; exit 1 }
with_output_to_variable text {report_worst_slack -min -digits 1}
if {![regexp {worst slack min (\S+)} $text -> hold]} { puts "FAIL     slack        $mode mode: no hold figure"; exit 1 }
set ok [expr {$setup >= 0 && $hold >= 0}]
puts [format "%-8s slack        %s mode: setup %.1f ps, hold %.1f ps, both corners" \
    [expr {$ok ? "ok" : "FAIL"}] $mode $setup $hold]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
if {!$ok} { exit 1 }
