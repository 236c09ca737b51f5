# SLVT SHARE
# Logic cells only: macros, taps and fillers do not count against the 35% cap.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set logic_cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Vt: %d logic cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (cap 35%%)" $logic_cells \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $counts $vt] / max($logic_cells, 1)} }]]
