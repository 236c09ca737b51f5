# REGISTER FANOUT
# Loads of each register, counted through buffers and inverters so that a tree cannot hide them.
# Scan inputs are left out. Sets fanout_over, the registers above the limit with their counts.
# A flow stage sources this on its open design. Run alone, it reads the final database, writes
# fanout.txt and fails on a control register above the limit.
set fanout_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$fanout_alone} {
    source $::env(FLOW_DIR)/settings.tcl
    set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
    set fanout_report $::env(REPORT_DIR)/fanout.txt
    file delete $fanout_report
    if {![file exists $database]} { puts "FAIL missing $database"; exit 1 }
    read_db $database
    if {[info exists ::env(REPORT_CASE)]} { source $::env(REPORT_CASE) }
}

proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [register_loads [$out getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            incr count
        }
    }
    return $count
}

set fanout_limit 24
set fanout_over {}
set fanout_registers 0
set fanout_all {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr fanout_registers
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [register_loads $net]
    lappend fanout_all [list $inst $loads]
    if {$loads > $fanout_limit} { lappend fanout_over [list $inst $loads] }
}
set fanout_over [lsort -integer -decreasing -index 1 $fanout_over]
puts "Fanout: [llength $fanout_over] of $fanout_registers registers drive more than $fanout_limit loads"
foreach entry [lrange $fanout_over 0 19] {
    puts [format "Fanout: %5d %s" [lindex $entry 1] [[lindex $entry 0] getName]]
}
if {!$fanout_alone} return

# CONTROL REGISTERS
# A register is judged by the last part of its RTL name, without bit indices and the numbered
# suffixes of pipeline copies. For the copies that prs_fft_copies makes, the part is the name of
# the copies' instance (u_select, u_fold_copies). The first kind that matches is taken.
set control_kinds {
    reset   {^reset}
    counter {count|position|pointer|step|init_word|_addr$|^address_q$|^drain_word$|^symbol$}
    select  {select|^bank(_address|_read|_output)?$|half|^phase|swap|negate|fold|trivial|shift|empty|(^|_)nr$|^from_|^operand_|_hold$|_after_|^pipe$|^filling$|^drain_(current|next)$}
    valid   {valid|_en$|enable|_write$|active|busy|start(_q)?$|advance$|_update$|_readout$|_request$|in_range|draining|initializing|clearing|loading|ready|^((xf|xb|symbol)_)?first(_(address|read|output|pipe))?$|_load$|deferred|state$|^done$|^found$|_open$|^full$|fresh|closed|closing|quiet}
}

proc register_kind {name} {
    global control_kinds
    regsub {\$.*} [string map {\\ {}} $name] {} name
    regsub -all {\[\d+\]} $name {} name
    set parts [split $name .]
    set part [lindex $parts end]
    if {$part eq "copy" && [lindex $parts end-1] eq "g_copy"} { set part [lindex $parts end-2] }
    regsub {^u_} $part {} part
    regsub {_\d+$} $part {} part
    dict for {kind pattern} $control_kinds {
        if {[regexp $pattern $part]} { return $kind }
    }
    return data
}

set failures {}
set control_over {}
set control_count 0
set at_limit 0
foreach entry $fanout_all {
    if {[register_kind [[lindex $entry 0] getName]] ne "data"} { incr control_count }
    if {[lindex $entry 1] == $fanout_limit} { incr at_limit }
}
foreach entry $fanout_over {
    lassign $entry inst loads
    set kind [register_kind [$inst getName]]
    if {$kind ne "data"} {
        lappend control_over [list $inst $loads $kind]
        lappend failures [format "%s register %s drives %d loads" $kind [string map {\\ {}} [$inst getName]] $loads]
    }
}
if {!$fanout_registers} { lappend failures "no registers in $database" }

# REPORT
set shown 40
set channel [open $fanout_report w]
puts $channel "Register fanout, $top, [file tail $database]"
puts $channel "Loads through buffers and inverters, scan inputs left out"
puts $channel ""
puts $channel "Control registers by the last part of their name:"
dict for {kind pattern} $control_kinds { puts $channel [format "  %-8s %s" $kind $pattern] }
puts $channel ""
puts $channel "$fanout_registers registers, $control_count of them control registers"
puts $channel "[llength $fanout_over] registers above $fanout_limit loads, [llength $control_over] of them control registers, and $at_limit at exactly $fanout_limit"
puts $channel ""
puts $channel "The $shown registers with the most loads:"
puts $channel [format "%6s  %-8s %s" loads kind register]
foreach entry [lrange [lsort -integer -decreasing -index 1 $fanout_all] 0 [expr {$shown - 1}]] {
    lassign $entry inst loads
    puts $channel [format "%6d  %-8s %s" $loads [register_kind [$inst getName]] [string map {\\ {}} [$inst getName]]]
}
puts $channel ""
foreach failure $failures { puts $channel "FAIL $failure" }
puts $channel [expr {[llength $failures] ? "fanout: FAIL" : "fanout: pass"}]
close $channel

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
