# Bad input for flow/check_results.tcl: the wires of one routed signal net are removed, as if the
# router had left it open. The gate must fail on routing.
set block [ord::get_db_block]
set net [$block findNet re_tvalid]
odb::dbWire_destroy [$net getWire]
