source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set out $::env(VIEW_READ_DIR)

# ABSTRACT AND MODEL
# The block stands only as its abstract and its model, as at the modem. The kit's cells are read
# for the registers of the small top.
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
read_lef $views/$top.lef
foreach file [corner_libraries $corner] {
    if {[file rootname [file tail $file]] ni $macro_masters} { read_liberty $file }
}
set model $views/${top}_$corner.lib
read_liberty $model

# PINS
set master [[ord::get_db] findMaster $top]
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set directions [$mterm getName] [string tolower [$mterm getIoType]]
}
set lef_pins [lsort [dict keys $directions]]
set model_pins [lsort [lmap pin [get_lib_pins ${top}_$corner/$top/*] { get_name $pin }]]
set only_lef [lmap pin $lef_pins { expr {$pin in $model_pins ? [continue] : $pin} }]
set only_model [lmap pin $model_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
puts "pins: [llength $lef_pins] in the abstract, [llength $model_pins] in the model,\
    only in the abstract: [llength $only_lef] $only_lef, only in the model: [llength $only_model] $only_model"
if {[llength $only_lef] || [llength $only_model]} {
    puts "Error: abstract and model disagree on the pins"
    exit 1
}

# SMALL TOP
# Each stream pin of the block gets a register of the top's own, clocked with it. The clock,
# reset and scan pins pass straight to ports of the top.
set register DFFHQNx1_ASAP7_75t_R
set buses {}
foreach pin $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $pin {}
    }
}

set ports {}
set declarations {}
set registers {}
set connections {}
dict for {base bits} $buses {
    set direction [dict get $directions [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
    set width [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
    if {![regexp {^res?_t} $base]} {
        lappend ports $base
        lappend declarations "  $direction $width$base;"
        lappend connections "    .$base\($base\)"
        continue
    }
    set nets {}
    foreach bit [expr {[llength $bits] ? [lsort -integer -decreasing $bits] : {{}}}] {
        set net [expr {$bit eq "" ? $base : "${base}_$bit"}]
        lappend nets $net
        lappend declarations "  wire $net;"
        if {$direction eq "input"} {
            lappend ports ${net}_d
            lappend declarations "  input ${net}_d;"
            lappend registers "  $register launch_$net (.CLK(clk), .D(${net}_d), .QN($net));"
        } else {
            lappend ports ${net}_q
            lappend declarations "  output ${net}_q;"
            lappend registers "  $register capture_$net (.CLK(clk), .D($net), .QN(${net}_q));"
        }
    }
    lappend connections "    .$base\([expr {[llength $bits] ? "\{[join $nets {, }]\}" : $nets}]\)"
}

set netlist $out/views_top_$corner.v
set channel [open $netlist w]
puts $channel "module views_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $registers \n]
puts $channel "  $top u_block (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design views_top

# CLOCK
# The modem balances its tree to the block's own, so its registers see the edge when the
# block's registers do, which is the model's clock tree insertion after the clk pin. The top's
# registers get the model's range at the smallest slew as their early and late latency. That
# range is the earliest and latest register arrival without the 5% derate, so under the derate
# the block's own registers see the edge about 5% before and after it.
set channel [open $model]
set text [read $channel]
close $channel
regexp {min_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $text -> insertion(min)
regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)} $text -> insertion(max)

create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set launch [get_cells launch_*]
set capture [get_cells capture_*]
set modem_clock_pins [get_pins -of_objects [concat $launch $capture] -filter "name == CLK"]
set_clock_latency -min $insertion(min) $modem_clock_pins
set_clock_latency -max $insertion(max) $modem_clock_pins

# The model's setup and hold checks carry the block's derates, but its clock to output arcs are
# written without them. A cell delay derate reaches delay arcs and not checks, so every cell of
# the top is derated, the model included, as the modem's own timing will do.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_case_analysis 0 [get_ports scan_en]

# BUDGETS AT THE BLOCK PINS
# The specification's port delays stand on the block's pins, counted from the edge at a modem
# register, so each is moved by the modem's early or late clock latency. The paths from and to
# the top's registers stay, and take what is left of the cycle.
set groups {
    re_data    {in  {re_tdata[*] re_tuser[*] re_tlast re_tvalid} 285}
    re_tready  {out re_tready 320}
    result     {out {res_tdata[*] res_tlast res_tvalid} 390}
    res_tready {in  res_tready 355}
}

proc group_pins {group} {
    get_pins [lmap name [lindex [dict get $::groups $group] 1] { string cat u_block/ $name }]
}

proc group_registers {group} {
    lassign [dict get $::groups $group] direction names
    set prefix [expr {$direction eq "in" ? "launch_" : "capture_"}]
    get_cells [lmap name $names { string cat $prefix [string map {[ _ ] {}} $name] }]
}

dict for {group entry} $groups {
    lassign $entry direction names budget
    if {$direction eq "in"} {
        set_input_delay -max [expr {$insertion(max) + $budget}] -clock clk [group_pins $group]
        set_input_delay -min $insertion(min) -clock clk [group_pins $group]
    } else {
        set_output_delay -max [expr {$budget - $insertion(min)}] -clock clk [group_pins $group]
        set_output_delay -min [expr {-$insertion(max)}] -clock clk [group_pins $group]
    }
}
check_setup

# REPORTS
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return none }
    format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Setup and hold at the block pins, then from or to the top's registers.
proc group_slacks {group} {
    set side [expr {[lindex [dict get $::groups $group] 0] eq "in" ? "-from" : "-to"}]
    list \
        [worst_slack max $side [group_pins $group]] [worst_slack min $side [group_pins $group]] \
        [worst_slack max $side [group_registers $group]] [worst_slack min $side [group_registers $group]]
}

set table $out/timing_$corner.txt
set channel [open $table w]
puts $channel "corner $corner, model $model"
puts $channel "clock tree insertion in the model, without derates, and at the top's registers:\
    [format %.1f $insertion(min)] ps early, [format %.1f $insertion(max)] ps late"
puts $channel ""
puts $channel [format "%-11s %7s %9s %9s %9s %9s" group budget setup hold setup hold]
puts $channel [format "%-11s %7s %19s %19s" "" "" "at the block pin" "register to register"]
set advances {}
dict for {group entry} $groups {
    set slacks [group_slacks $group]
    puts $channel [format "%-11s %7s %9s %9s %9s %9s" $group [lindex $entry 2] {*}$slacks]
    if {[lindex $entry 0] eq "in"} { dict set advances $group [expr {$insertion(min) - [lindex $slacks 1]}] }
}

# An input may change right at the modem's early edge (its minimum delay is 0), so the hold
# slack at the pin gives how far that edge must trail the edge at the clk pin.
puts $channel ""
dict for {group advance} $advances {
    puts $channel "$group holds when the modem's early edge trails the clk pin by [format %.1f $advance] ps or more"
}

report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1

# HOLD WITHOUT BALANCING
# With the clk pin and the modem's registers on one edge, the inputs must hold for the model's
# hold time at the pin, and the worst hold slack is the delay that the top must add.
unset_clock_latency $modem_clock_pins
puts $channel ""
puts $channel "clk pin and modem registers on one edge, register to register:"
dict for {group entry} $groups {
    lassign [group_slacks $group] - - setup hold
    puts $channel [format "%-11s setup %9s hold %9s" $group $setup $hold]
}
close $channel

report_checks -path_delay min -from [group_registers re_data] -format full -digits 1
report_checks -path_delay min -from [group_registers res_tready] -format full -digits 1
