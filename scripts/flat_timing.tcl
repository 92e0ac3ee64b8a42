# Flat timing of one mode and corner
source [file join [file dirname [info script]] flat_design.tcl]

# Report the worst paths
set report_dir $::env(FLAT_REPORTS)
file mkdir $report_dir
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$mode.$corner.hold.rpt
check_setup -verbose > $report_dir/$mode.$corner.check_setup.rpt

# Print the summary in ns
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
puts [format "FLAT %s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
exit [expr {$setup_wns < 0 || $hold_wns < 0}]
