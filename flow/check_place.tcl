# Bonito-HCF checks of one mode on the placed database

source flow/setup.tcl
set mode $::env(MODE)
set reports $build_dir/reports
file mkdir $reports
read_db $build_dir/4_place.odb

# Write a report's last line, so that a cut report can be told from a clean one.
proc close_report {path} {
  set channel [open $path a]
  puts $channel "end of report"
  close $channel
}

# Read the mode's constraints between markers, so that every message they raise can be found in the log.
puts "sdc: begin $mode"
read_sdc constraints/bonito_hcf.$mode.sdc
puts "sdc: end $mode"
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# constraints
check_setup -verbose > $reports/4_place.$mode.check_setup.rpt
close_report $reports/4_place.$mode.check_setup.rpt

# timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/4_place.$mode.setup.rpt
close_report $reports/4_place.$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/4_place.$mode.hold.rpt
close_report $reports/4_place.$mode.hold.rpt
set summary [open $reports/4_place.$mode.summary.rpt w]
puts $summary "setup_wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $summary "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $summary
close_report $reports/4_place.$mode.summary.rpt

# Check the layout once, in the implementation's own session.
if {$mode eq "flow"} {
  if {[catch {check_placement -verbose -report_file_name $reports/4_place.placement.rpt} message]} {
    puts "layout: placement FAILED $message"
  } else {
    puts "layout: placement legal"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/4_place.$net.grid.rpt} message]} {
      puts "layout: $net grid FAILED $message"
    } else {
      puts "layout: $net grid connected"
    }
  }
}
puts "checks: done $mode"
