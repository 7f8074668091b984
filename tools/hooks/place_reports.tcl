# laypnr's own reports after detailed placement: the late path of each register, and whether global routing will fit
report_failing_paths -format tsv -max_count 200 -file $report.failing.tsv
check_routability -allow_congestion -report_file $report.congestion.rpt
