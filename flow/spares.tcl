source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/3_1_global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLUSTER CENTRES
# A coarse grid leaves no cell of the core more than 20 um from a cluster. More clusters sit where
# the control units are dense, since a late functional change is most likely there. Their
# places are release 2.0's (flow/spares_2.0.tcl), so that the release keeps its spare clusters
# while the placement around them changes.
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
set coarse_x [expr {($core_x1 - $core_x0) / double($spare_coarse_columns)}]
set coarse_y [expr {($core_y1 - $core_y0) / double($spare_coarse_rows)}]
set centres {}
for {set row 0} {$row < $spare_coarse_rows} {incr row} {
    for {set column 0} {$column < $spare_coarse_columns} {incr column} {
        lappend centres [list [expr {$core_x0 + ($column + 0.5) * $coarse_x}] \
            [expr {$core_y0 + ($row + 0.5) * $coarse_y}] coarse]
    }
}

source $::env(FLOW_DIR)/spares_2.0.tcl
foreach centre $spare_control_centres {
    lassign $centre x y
    lappend centres [list [um $x] [um $y] control]
}

# OBSTACLES
# Macros with their halo, taps and the clusters placed so far. A cluster takes two rows, each
# as wide as the longer of its two lines of cells.
set obstacles {}
set halo [um $macro_halo]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {box} {
    global obstacles
    lassign $box x0 y0 x1 y1
    foreach obstacle $obstacles {
        lassign $obstacle a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

set lines [list {} {}]
set widths {0 0}
set line 0
foreach entry $spare_cells {
    lassign $entry kind master count
    set width [[$db findMaster $master] getWidth]
    for {set index 0} {$index < $count} {incr index} {
        set line [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lset lines $line [concat [lindex $lines $line] [list [list $kind$index $master $width]]]
        lset widths $line [expr {[lindex $widths $line] + $width}]
    }
}
set tie_width [[$db findMaster [lindex $tie_low 0]] getWidth]
set cluster_width [expr {max([lindex $widths 0], [lindex $widths 1]) + $tie_width + 2 * $site_width}]

# Rows by their lower edge, for the orientation of each line.
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc free_spot {x y} {
    global core_x0 core_y0 core_x1 core_y1 site_width row_height cluster_width row_orient
    set column0 [expr {round(($x - $cluster_width / 2 - $core_x0) / double($site_width))}]
    set row0 [expr {round(($y - $row_height - $core_y0) / double($row_height))}]
    for {set step 0} {$step < 400} {incr step} {
        foreach row_step [list 0 -2 2] {
            foreach direction {1 -1} {
                set left [expr {$core_x0 + ($column0 + $direction * $step * 4) * $site_width}]
                set bottom [expr {$core_y0 + ($row0 + $row_step) * $row_height}]
                set box [list $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + 2 * $row_height}]]
                if {$left < $core_x0 || $bottom < $core_y0 || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} continue
                if {![dict exists $row_orient $bottom] || [overlaps $box]} continue
                return $box
            }
        }
    }
    error "spares: no free spot near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# CLUSTERS
# Each gate input goes to the cluster's tie cell of the value that its kind lists. The flops sit
# on the clock net and on scan_en, and are stitched into the chains with the others.
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set clusters 0
set counts [dict create]
foreach centre [lsort -real -index 0 $centres] {
    lassign $centre x y origin
    set box [free_spot [expr {round($x)}] [expr {round($y)}]]
    lappend obstacles $box
    set name [format spare_%03d $clusters]
    incr clusters
    dict incr counts $origin

    set ties [dict create]
    foreach {value entry} [list 0 $tie_low 1 $tie_high] {
        lassign $entry master pin
        set net [odb::dbNet_create $block ${name}_level$value]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie$value]
        [$tie findITerm $pin] connect $net
        $tie setDoNotTouch 1
        dict set ties $value [list $tie $net]
    }

    lassign $box left bottom
    foreach index {0 1} {
        set line_bottom [expr {$bottom + $index * $row_height}]
        set cursor [expr {$left + $site_width}]
        set cells [lindex $lines $index]
        if {$index == 0} {
            set cells [concat [list [list tie0 {} [[[lindex [dict get $ties 0] 0] getMaster] getWidth]]] $cells]
        } else {
            set cells [concat [list [list tie1 {} [[[lindex [dict get $ties 1] 0] getMaster] getWidth]]] $cells]
        }
        foreach cell $cells {
            lassign $cell kind master width
            if {$master eq {}} {
                set inst [lindex [dict get $ties [string index $kind end]] 0]
            } else {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
                set family [regsub {[0-9]+$} $kind {}]
                if {[string match flop* $kind]} {
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm D] connect [lindex [dict get $ties 0] 1]
                } else {
                    set tie_value [dict get $spare_tie_values $family]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect [lindex [dict get $ties $tie_value] 1] }
                    }
                    $inst setDoNotTouch 1
                }
            }
            $inst setOrient [dict get $row_orient $line_bottom]
            $inst setLocation $cursor $line_bottom
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + $width}]
        }
    }
    foreach value {0 1} { [lindex [dict get $ties $value] 1] setDoNotTouch 1 }
}
global_connect
puts "Spares: $clusters clusters, [dict get $counts coarse] on the coarse grid and [expr {$clusters - [dict get $counts coarse]}] by the control units"

write_db $build/3_1_spares.odb
