source $::env(FLOW_DIR)/settings.tcl

# LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/final/$top.def

# CONTENT
# Signal wires, fill, decap and taps, and the grid below M7 are taken out of this scratch
# session. At this scale they cover the rows and hide the placement and the M7 straps.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M7"} { odb::dbSBox_destroy $box }
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
