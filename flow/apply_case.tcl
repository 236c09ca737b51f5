# BAD INPUT ON A BUILT DATABASE
# Planted faults give the own checks a copy of the build in which one database was edited by a
# script of tests/cases. The check then reads it with KEEP_BUILD=1, so make leaves it as it is.
source $::env(FLOW_DIR)/settings.tcl

set database $::env(CASE_DB)
read_db $database
source $::env(CASE)
write_db $database
puts "Case [file tail $::env(CASE)] written to $database"
