# laypnr: the worst late path of each failing register, for the RTL owners
report_failing_paths -format tsv -file $build/3_place_failing.tsv
