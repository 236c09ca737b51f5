source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report_parasitics.tcl

# FILES
set check [expr {[info exists ::env(CLOCK_PATHS_CHECK)] ? $::env(CLOCK_PATHS_CHECK) : "setup"}]
if {$check ni {setup hold}} { puts "FAIL CLOCK_PATHS_CHECK is $check, not setup or hold"; exit 1 }
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set report $::env(REPORT_DIR)/clock_paths_$check.txt
file delete $report
foreach file [list $database $::env(REPORT_SDC)] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# DESIGN AT ONE CORNER
# Setup at SS and hold at FF, each in a session of its own.
set corner [dict get {setup slow hold fast} $check]
define_corners $corner
foreach file [corner_libraries [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $file }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set parasitics [load_parasitics $database $corner]

# DERATES
# The SDC's derates on all cells and nets, to take them back out of the clock path's delays.
set derate {}
set channel [open $::env(REPORT_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
        dict set derate $side $kind $factor
    }
}
close $channel
foreach side {early late} {
    foreach kind {cell net} {
        if {![dict exists $derate $side $kind]} { puts "FAIL no -$side -${kind}_delay derate in $::env(REPORT_SDC)"; exit 1 }
    }
}
# Setup takes the launch clock late and the capture clock early, hold the other way round.
set sides [dict get {setup {late early} hold {early late}} $check]

# WORST ENDPOINTS
set delay_type [dict get {setup max hold min} $check]
with_output_to_variable text {
    report_checks -path_delay $delay_type -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {input_pins} -digits 3
}

proc instance_of {pin} {
    if {[string first / $pin] < 0} { return $pin }
    regsub {/[^/]+$} $pin {}
}

# Pin rows of a section as {pin delay kind}, where kind is cell for an arc's output pin and net
# for the wire up to an input pin.
proc pin_rows {lines} {
    set rows {}
    set previous ""
    foreach line $lines {
        if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay pin]} continue
        set instance [instance_of $pin]
        lappend rows [list $pin $delay [expr {$instance eq $previous ? "cell" : "net"}]]
        set previous $instance
    }
    return $rows
}

set paths {}
foreach block [lrange [split [regsub -all {(^|\n)Startpoint: } $text "\x01"] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start]} continue
    if {![regexp {\nEndpoint: (\S+)} $block -> end]} continue
    if {![regexp {\n\s*(-?[0-9.]+)\s+slack \(} $block -> slack]} continue
    set lines [split $block \n]
    set arrival [lsearch -regexp $lines {data arrival time}]
    set required [lsearch -regexp $lines {data required time}]
    set launch_lines [lrange $lines 0 $arrival]
    set capture_lines [lrange $lines $arrival+1 $required]

    # The launch clock ends at the start's clock pin, or for an input at its reference pin.
    set launch {}
    set stop [lsearch -regexp $launch_lines {input external delay}]
    if {$stop >= 0} { set launch_lines [lrange $launch_lines 0 $stop] }
    foreach row [pin_rows $launch_lines] {
        lappend launch $row
        if {[instance_of [lindex $row 0]] eq [instance_of $start]} break
    }
    set capture [pin_rows $capture_lines]
    set crpr 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> crpr

    set common 0
    while {$common < [llength $launch] && $common < [llength $capture]
           && [lindex $launch $common 0] eq [lindex $capture $common 0]} {
        incr common
    }
    set figures {}
    set cost 0.0
    foreach rows [list $launch $capture] side $sides part {launch capture} {
        set shared 0.0
        set alone 0.0
        set cells 0
        foreach row [lrange $rows 0 $common-1] {
            set shared [expr {$shared + [lindex $row 1]}]
            if {[lindex $row 2] eq "cell"} { incr cells }
        }
        foreach row [lrange $rows $common end] {
            lassign $row pin delay kind
            set alone [expr {$alone + $delay}]
            set factor [dict get $derate $side $kind]
            set cost [expr {$cost + abs($delay * (1.0 - 1.0 / $factor))}]
        }
        dict set figures $part [list $shared $alone $cells]
    }
    lassign [dict get $figures launch] launch_shared launch_alone shared_cells
    lassign [dict get $figures capture] capture_shared capture_alone
    # CRPR returns what the shared part was timed apart on both sides. On an input timed from a
    # reference pin the timer returns none of it.
    set kept [expr {max(0.0, abs($launch_shared - $capture_shared) - abs($crpr))}]
    lappend paths [dict create start $start end $end slack $slack crpr [expr {abs($crpr)}] kept $kept cost $cost \
        shared [expr {($launch_shared + $capture_shared) / 2.0}] launch $launch_alone capture $capture_alone \
        cells $shared_cells]
}
proc by_key {paths key args} {
    lmap entry [lsort -real -index 0 {*}$args [lmap path $paths { list [dict get $path $key] $path }]] { lindex $entry 1 }
}
set paths [lrange [by_key $paths slack] 0 99]
if {![llength $paths]} { puts "FAIL no $check paths read"; exit 1 }

# TIMING CLASSES
# flow/timing_classes.py sorts each path by its start and end.
set classify {
import sys
sys.path.insert(0, sys.argv[1])
from timing_classes import classify
for line in sys.stdin:
    print(classify(*line.rstrip("\n").split("\t")))
}
set pairs [lmap path $paths { string cat [dict get $path start] \t [dict get $path end] }]
set classes [split [exec python3 -c $classify $::env(FLOW_DIR) << [join $pairs \n]] \n]
set groups {}
foreach path $paths class $classes { dict lappend groups $class $path }

proc mean {paths key} {
    expr {[tcl::mathop::+ {*}[lmap path $paths { dict get $path $key }]] / double([llength $paths])}
}
proc group_line {label paths} {
    set worst [tcl::mathfunc::min {*}[lmap path $paths { dict get $path slack }]]
    set costs [lmap path $paths { dict get $path cost }]
    format "%-36s %5d %7.1f  %7.1f %7.1f %7.1f  %6.1f %6.1f  %6.1f %6.1f" $label [llength $paths] $worst \
        [mean $paths shared] [mean $paths launch] [mean $paths capture] [mean $paths crpr] [mean $paths kept] \
        [mean $paths cost] [tcl::mathfunc::max {*}$costs]
}

# REPORT
set corner_name [dict get {slow SS fast FF} $corner]
set lines {}
lappend lines "Clock paths of the worst [llength $paths] $check endpoints at $corner_name, $top, [file normalize $database]"
lappend lines "[file tail $::env(REPORT_SDC)] with $parasitics, derates [dict get $derate late cell] late and [dict get $derate early cell] early"
lappend lines "shared: clk to the pin where launch and capture part, the mean of their two timings"
lappend lines "launch, capture: the rest of each clock path, as timed"
lappend lines "CRPR: the pessimism returned on the shared part, kept: the shared part's pessimism that it leaves"
lappend lines "derate: what the derates add to the unshared part, mean and max (all times in ps)"
lappend lines ""
lappend lines [format "%-36s %5s %7s  %7s %7s %7s  %6s %6s  %13s" class paths "worst" shared launch capture CRPR kept derate]
foreach entry [lsort -integer -decreasing -index 1 [lmap {class found} $groups { list $class [llength $found] }]] {
    set class [lindex $entry 0]
    lappend lines [group_line $class [dict get $groups $class]]
}
lappend lines [group_line all $paths]
lappend lines ""
lappend lines "Largest derate cost"
foreach path [lrange [by_key $paths cost -decreasing] 0 4] {
    lappend lines [format "  %6.1f ps on %5.1f + %5.1f ps unshared, %2d shared cells, slack %6.1f  %s" [dict get $path cost] \
        [dict get $path launch] [dict get $path capture] [dict get $path cells] [dict get $path slack] [dict get $path end]]
}
lappend lines ""

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
