report_failing_paths -format tsv -max_count 200 -file build/msrx_top/place_failing.tsv
