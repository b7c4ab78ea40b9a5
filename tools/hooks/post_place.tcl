report_failing_paths -format tsv -max_count 200 -file $::env(REPORTS_DIR)/placed.failing.tsv
