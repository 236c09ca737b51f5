source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl

# FILES
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set spef [file rootname $database].spef
set model $::env(REPORT_MODEL)
set report $::env(REPORT_DIR)/latency.txt
file delete $report
foreach file [list $database $spef $model $::env(REPORT_SDC)] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# MODEL CONSTANTS
set channel [open $model]
set text [read $channel]
close $channel
foreach name {FIXED_LATENCY FIXED_LATENCY_MAX} {
    if {![regexp -line "^$name = (\\d+)\\s*$" $text -> value]} {
        puts "FAIL $model: no line '$name = N'"
        exit 1
    }
    set constant($name) $value
}

# DESIGN
read_db $database
if {[info exists ::env(REPORT_CASE)]} { source $::env(REPORT_CASE) }
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
read_spef -corner slow $spef

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}
set instances [lsort -unique [concat [lmap cell [all_registers -cells] { get_full_name $cell }] [dict keys $macros]]]

# STAGE MAP
# One row a cycle, counted from the drain's read-address registers. Each group names the
# registers, or the macro pins, that capture in that cycle, and the trace that reaches them: the
# data from the combine buffer, or the accumulator's read side, which starts at the power
# registers because its address comes from the window offset and not from the data.
set stages {}
proc stage {label args} { lappend ::stages $label $args }

set buffer u_front.u_combine_buffer
stage {drain read} [list data $buffer.g_half*u_macro {raddr_in* ren_in}]
stage {bank mux} [list data $buffer.sum_output* D]
stage {input shift} [list data $buffer.xf_data* D]
stage {column 1} {data u_fft.column1* D}
stage {column 2} {data u_fft.u_column2.lane* D}
foreach r {0 1 2 3} {
    set even [expr {2 * $r + 2}]
    set lanes u_fft.u_twiddle0.g_lane*
    if {$r} {
        set prefix [format {u_fft.g_stage\[%d\]} $r]
        stage "column [expr {$even - 1}]" [list data $prefix.u_column_odd.lane* D]
        stage "column $even" [list data $prefix.u_column_even.lane* D]
        set lanes $prefix.g_twiddle.u_twiddle.g_lane*
    }
    stage "column $even twiddle, products" [list data $lanes.i_* D] [list data $lanes.q_* D]
    stage "column $even twiddle, sums" [list data $lanes.whole_* D] [list data $lanes.round_* D]
    stage "column $even twiddle, saturate" [list data $lanes.result_* D]
}
stage {column 9} {data {u_fft.g_stage\[4\].u_column_odd.lane*} D}
stage {column 10} {data {u_fft.g_stage\[4\].u_column_even.lane*} D}
stage {halving} {data u_fft.halved_lane* D}
stage {power, squares} {data u_back.u_power.square_in_phase* D} {data u_back.u_power.square_quadrature* D}
stage {power, sum} {data {u_back.u_power.power\[*} D}

set accumulator u_back.u_accumulator
stage {window select} [list data $accumulator.address_power* D] [list read $accumulator.port_address* D]
stage {accumulator read} [list data $accumulator.fetch_power* D] [list read $accumulator.g_bank*u_macro {addr_in* ce_in}]
stage {accumulator output register} [list data $accumulator.add_power* D] [list read $accumulator.bank_data* D]
stage {bypass, add, saturate} [list data $accumulator.g_bank*u_macro wd_in*]

set data_start {u_front.u_combine_buffer.g_half*.read_address*}
set read_start {u_back.u_power.power*}
set write_pins [list {u_back.u_accumulator.g_bank*u_macro} wd_in*]

# TRACE
# Walks forward one register stage at a time and keeps, for each register data pin and macro
# pin, the first cycle at which it is reached. The delay lines' own registers and SRAMs are
# storage, so the walk ends at them, and the pair that passes each commutator without delay
# sets the count. Scan inputs are left out.
proc trace {starts first_cycle last_cycle} {
    global macros
    set reached {}
    set seen {}
    foreach name $starts { dict set seen $name $first_cycle }
    set front $starts
    for {set cycle [expr {$first_cycle + 1}]} {[llength $front] && $cycle <= $last_cycle} {incr cycle} {
        set outputs [get_pins -of_objects [get_cells $front] -filter "direction == output"]
        set front {}
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            if {![regexp {^(.*)/([^/\[]+)(\[\d+\])?$} [get_full_name $pin] -> name base]} continue
            if {!([dict exists $macros $name] || $base eq "D")} continue
            if {![dict exists $reached $name/$base]} { dict set reached $name/$base $cycle }
            if {[dict exists $seen $name]} continue
            dict set seen $name $cycle
            if {![string match *_line.* $name]} { lappend front $name }
        }
    }
    return $reached
}

# First cycle at which any pin of a group is reached, or "" if none is.
proc first_reached {reached pattern pins} {
    set first ""
    dict for {key cycle} $reached {
        if {![regexp {^(.*)/([^/]+)$} $key -> name base] || ![string match $pattern $name]} continue
        foreach pin $pins {
            if {[string match $pin $base] && ($first eq "" || $cycle < $first)} { set first $cycle }
        }
    }
    return $first
}

# TRACES
set failures {}
set limit $constant(FIXED_LATENCY_MAX)
set starts [lsearch -all -inline -glob $instances $data_start]
if {![llength $starts]} { puts "FAIL no registers match $data_start"; exit 1 }
set traced(data) [trace $starts 0 [expr {2 * $limit}]]
set count [first_reached $traced(data) {*}$write_pins]
if {$count eq ""} { puts "FAIL the data trace does not reach the accumulator write"; exit 1 }

set starts [lsearch -all -inline -glob $instances $read_start]
set read_cycle [first_reached $traced(data) {u_back.u_power.power\[*} D]
if {![llength $starts] || $read_cycle eq ""} { puts "FAIL no power registers on the data trace"; exit 1 }
set traced(read) [trace $starts $read_cycle $count]

# COUNT
set rows_planned [expr {[llength $stages] / 2}]
if {$rows_planned != $constant(FIXED_LATENCY)} {
    lappend failures "the stage map has $rows_planned rows, the model's FIXED_LATENCY is $constant(FIXED_LATENCY)"
}
if {$count != $constant(FIXED_LATENCY)} {
    lappend failures "traced $count stages, the model's FIXED_LATENCY is $constant(FIXED_LATENCY)"
}
if {$count > $limit} { lappend failures "traced $count stages, over the limit of $limit" }

# STAGES
set rows {}
set cycle 0
foreach {label groups} $stages {
    incr cycle
    set pins {}
    set register_count 0
    set macro_count 0
    foreach group $groups {
        lassign $group kind pattern pin_patterns
        set names [lsearch -all -inline -glob $instances $pattern]
        if {![llength $names]} {
            lappend failures "cycle $cycle ($label): no registers match $pattern"
            continue
        }
        foreach name $names {
            if {[dict exists $macros $name]} { incr macro_count } else { incr register_count }
            foreach pin_pattern $pin_patterns {
                lappend pins {*}[get_pins -quiet [list $name/$pin_pattern]]
            }
        }
        set first [first_reached $traced($kind) $pattern $pin_patterns]
        if {$first eq ""} {
            lappend failures "cycle $cycle ($label): the $kind trace never reaches $pattern"
        } elseif {$first != $cycle} {
            lappend failures "cycle $cycle ($label): the $kind trace reaches $pattern at cycle $first"
        }
    }
    set slack ""
    set endpoint ""
    set estimate 0
    if {[llength $pins]} {
        set path [lindex [find_timing_paths -to $pins -scenes slow -path_delay max -group_path_count 1] 0]
        if {$path ne ""} {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            foreach end [list $endpoint [get_full_name [get_property $path startpoint]]] {
                if {[dict exists $macros [file dirname $end]]} { set estimate 1 }
            }
        }
    }
    if {$slack eq ""} { lappend failures "cycle $cycle ($label): no timed path into its registers" }
    set held $register_count
    if {$macro_count} { set held [expr {$register_count ? "$register_count + $macro_count SRAM" : "$macro_count SRAM"}] }
    lappend rows [list $cycle $label $held $slack $estimate $endpoint]
}

# REPORT
set channel [open $report w]
foreach line [list \
    "Fixed-latency path, $top, [file tail $database]" \
    "Worst setup slack at the slow corner, [file tail $::env(REPORT_SDC)], parasitics from [file tail $spef]" \
    "" \
    [format "%5s  %-34s  %13s  %9s  %s" cycle stage registers "slack ps" "worst endpoint"]] {
    puts $channel $line
}
foreach row $rows {
    lassign $row number label held slack estimate endpoint
    set shown [expr {$slack eq "" ? "-" : [format %.1f%s $slack [expr {$estimate ? "*" : " "}]]}]
    puts $channel [format "%5d  %-34s  %13s  %9s  %s" $number $label $held $shown $endpoint]
}
puts $channel ""
puts $channel "* The worst path starts or ends at an SRAM pin, whose typical-only view makes the slack an estimate."
puts $channel ""
puts $channel "Register stages beyond the delay lines: $count traced, $rows_planned in the stage map"
puts $channel "Model: FIXED_LATENCY $constant(FIXED_LATENCY), FIXED_LATENCY_MAX $limit ([file tail $model])"
foreach failure $failures { puts $channel "FAIL $failure" }
puts $channel [expr {[llength $failures] ? "latency: FAIL" : "latency: pass"}]
close $channel

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
