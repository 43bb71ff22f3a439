# laypnr's own account of the failing paths: logic, wire or skew, by register
report_failing_paths -format tsv -file $::out/failing_paths.tsv
