source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $build/synth/$top.v
link_design $top
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set core_site [$lib findSite $site] }
}
set core_width [expr {$core_sites * double([$core_site getWidth]) / $dbu}]
set core_height [expr {$core_rows * double([$core_site getHeight]) / $dbu}]
puts [format "Floorplan: cells and macros %.0f um2, core %.2f x %.2f um, %.1f%% at synthesis" \
    $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Found by master and hierarchy, and placed by the floorplan table as shares of the core length.
# In R0 a macro's pins lie on its west edge; MY turns them east. North of the middle line the
# macro is also mirrored in x (MX, R180), which keeps its pins on the same side. Macros sit
# flush with the long edges, since rows beside them would be too short for taps.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc place_at_edge {inst x edge facing} {
    global core_bottom core_top
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set orient [dict get {south,west R0 south,east MY north,west MX north,east R180} $edge,$facing]
    set y [expr {$edge eq "south" ? $core_bottom : $core_top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # The pins then move onto the tracks: their M4 bars onto M4 tracks, and their ends under
    # M5 tracks, so that vias land inside them. North macros move down, the others up and east.
    set tech [[ord::get_db] getTech]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { set pin [$iterm getBBox]; break }
    }
    lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2 - $x_origin}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2 - $y_origin}]
    set shift_x [expr {(($x_step - $pin_x % $x_step) % $x_step)}]
    set shift_y [expr {$edge eq "north" ? -($pin_y % $y_step) : (($y_step - $pin_y % $y_step) % $y_step)}]
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + $shift_x}] [expr {[lindex $location 1] + $shift_y}]
    $inst setPlacementStatus FIRM
}

proc expect {group count} {
    if {[llength $group] != $count} {
        error "floorplan: found [llength $group] macros where the plan has $count"
    }
}

# Combine buffer, 8 to 28% of the length: a row of four banks along each long edge. The bank
# muxes of the combiner and the drain serve all four banks of a half, so their logic is one
# cloud in the middle of the share. The two western banks face east and the two eastern ones
# west, towards it, and each outer bank keeps a channel of its own for its registers.
set banks [macros_of fakeregfile_128x64 *u_combine_buffer*]
expect $banks 8
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set start [expr {$core_left + 0.08 * $core_width + $macro_halo}]
set end [expr {$core_left + 0.28 * $core_width - $macro_halo}]
set free [expr {$end - $start - 4 * $bank_width}]
set slots [list \
    [list $start east] \
    [list [expr {$start + $bank_width + $free / 4}] east] \
    [list [expr {$end - 2 * $bank_width - $free / 4}] west] \
    [list [expr {$end - $bank_width}] west]]
foreach inst $banks edge {north north north north south south south south} slot [concat $slots $slots] {
    place_at_edge $inst [lindex $slot 0] $edge [lindex $slot 1]
}

# Transform, 28 to 70%: each commutator's two buffers as a north and south pair at its column,
# facing west to the column that writes them. The shares follow the columns' logic, which is
# heaviest at the twiddle multipliers after columns 2 and 4. The commutators with L = 256, 128,
# 64 and 32 are the first, and the ones after odd and even columns of the first radix-4 stages.
set commutators [list \
    0.31 [macros_of fakeregfile_128x64 *u_fft*u_commutator1*] \
    0.37 [macros_of fakeregfile_64x64 *u_fft*u_commutator_in*] \
    0.43 [macros_of fakeregfile_64x64 *u_fft*u_commutator_mid*] \
    0.50 [macros_of fakeregfile_32x46 *u_fft*u_commutator_in*]]
foreach {share pair} $commutators {
    expect $pair 2
    set width [expr {double([[[lindex $pair 0] getMaster] getWidth]) / $dbu}]
    set x [expr {$core_left + $share * $core_width - $width / 2}]
    place_at_edge [lindex $pair 0] $x north west
    place_at_edge [lindex $pair 1] $x south west
}

# Accumulator, 70 to 92%: four banks staggered along the long edges, two macro heights being
# more than the core's. The read-modify-write logic serves all banks, so the outer banks face
# inwards: the two northern banks face the room above the second bank, the two southern ones
# the room below the third. Where neighbours overlap in height, their pins need a channel of two
# halos to be reached, so the row is centred on the share and may run over it.
set accumulators [macros_of fakeram_256x64 *u_accumulator*]
expect $accumulators 4
set acc_width [expr {double([[[lindex $accumulators 0] getMaster] getWidth]) / $dbu}]
set start [expr {$core_left + 0.70 * $core_width}]
set end [expr {$core_left + 0.92 * $core_width}]
set gap [expr {max(($end - $start - 4 * $acc_width) / 5, 2 * $macro_halo)}]
set first [expr {($start + $end) / 2 - 2 * $acc_width - 1.5 * $gap}]
foreach inst $accumulators edge {north south north south} facing {east east west west} index {0 1 2 3} {
    place_at_edge $inst [expr {$first + $index * ($acc_width + $gap)}] $edge $facing
}

set unplaced [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && ![$inst isPlaced] ? [$inst getName] : [continue]}
}]
if {[llength $unplaced]} { error "floorplan: macros outside the plan: $unplaced" }

# ROWS AND TAPS
# Rows stop a halo short of every macro. Pieces too short for a tap are dropped with it.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Release 2.0 takes release 1.3's place in the modem's floorplan, so every pin stands where 1.3
# had it: the RE stream, clock, reset and scan pins on the west edge, each scan chain's two pins
# at its own band of the core, and the results on the east. flow/pins_1.3.tcl lists them.
source $::env(FLOW_DIR)/pins_1.3.tcl
foreach entry $frozen_pins {
    lassign $entry name layer x y status
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    if {$status eq "PLACED"} {
        foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] { $pin setPlacementStatus PLACED }
    }
}

# RESULT
report_design_area
write_db $build/2_1_floorplan.odb
