# Bad input for flow/check_floorplan.tcl: re_tvalid moved to the north edge, where no signal
# pin may be. The check must fail on pin_sides.
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm re_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]
