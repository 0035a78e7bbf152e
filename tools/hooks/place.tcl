report_failing_paths -format tsv -max_count 200 -file $results/place_failing.tsv
