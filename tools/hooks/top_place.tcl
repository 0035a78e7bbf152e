report_failing_paths -format tsv -max_count 200 -file $::env(RESULTS_DIR)/place_failing.tsv
