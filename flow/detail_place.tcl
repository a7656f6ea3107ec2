# placement figures for the run record
report_design_area
report_tns
report_wns
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format slack_only
}
