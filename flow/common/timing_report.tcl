# ============================================================================
# timing_report.tcl  Setup, hold and design-rule summary of one stage
# ============================================================================

# Needs timing_file and timing_clock_port.

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set whs [sta::worst_slack -min]

set report [open $timing_file w]
puts $report [format "%-20s %10.1f ps" "setup WNS" $wns]
puts $report [format "%-20s %10.1f ps" "setup TNS" $tns]
puts $report [format "%-20s %10.1f ps" "hold WNS" $whs]
puts $report [format "%-20s %10d" "setup endpoints < 0" [sta::endpoint_violation_count max]]
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $timing_file

# Worst path of each kind: from inputs, between registers, to outputs
set ports_in  [delete_from_list [all_inputs] [get_ports $timing_clock_port]]
set registers [all_registers]
report_checks -path_delay max -from $ports_in -fields {slew cap fanout} -digits 1 >> $timing_file
report_checks -path_delay max -from $registers -to $registers -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing_file
report_checks -path_delay max -to [all_outputs] -fields {slew cap fanout} -digits 1 >> $timing_file
report_checks -path_delay min -group_path_count 5 -format end >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file

puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $whs]
