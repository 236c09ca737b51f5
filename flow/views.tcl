# LIBRARIES OF ONE CORNER
# Each timing view is written in a session with only its own corner loaded, because with
# both loaded the fast view takes the slow clock to output and hides hold at the modem.
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

foreach file [corner_libraries $corner] { read_liberty $file }
read_db $build/final/$top.odb
read_spef $build/final/$top.spef

# MODEL CONSTRAINTS
# The timing model counts an input's driving cell into its arcs, the clock port's too, which
# would make hold at the modem look better than it is. The model therefore reads the
# functional SDC without its set_driving_cell lines.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set model_sdc $views/model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc

# TIMING MODEL
# The port checks carry the SDC's derates. The clock to output arcs and the clock tree paths on
# clk are written without them, so a top must derate the model as it derates its own cells.
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner ne "SS"} { exit }

# ABSTRACT
set lef $views/$top.lef
write_abstract_lef $lef

# SUPPLY PINS
# The modem joins the block only through its M7 straps, so the abstract must carry every strap
# of the grid as a pin shape. Both sides are compared in nanometres.
proc nm {value} { expr {round($value * 1000.0)} }

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set straps {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            dict lappend straps [$net getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                nm [expr {double($value) / $dbu}]
            }]
        }
    }
}

set channel [open $lef]
set text [read $channel]
close $channel
set missing 0
dict for {net boxes} $straps {
    set pin_shapes {}
    if {[regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
        foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $body] {
            lappend pin_shapes [list [nm $x1] [nm $y1] [nm $x2] [nm $y2]]
        }
    }
    set absent [lmap box $boxes { expr {$box in $pin_shapes ? [continue] : $box} }]
    puts "supply $net: [llength $boxes] M7 straps, [llength $pin_shapes] pin shapes, [llength $absent] straps without one"
    if {[llength $absent]} { set missing 1 }
}
if {$missing || ![dict size $straps]} {
    puts "Error: the abstract does not carry every M7 supply strap as a pin"
    exit 1
}
