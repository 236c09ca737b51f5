# Bad input for flow/check_floorplan.tcl: the die grown by one row at the north edge, away from
# the frozen outline. The check must fail on outline.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
