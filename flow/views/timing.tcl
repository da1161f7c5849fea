# Setup and hold of one level in one mode at one corner

source [file join [file dirname [info script]] load.tcl]

# Constraints, read as sign-off reads them
unset -nocomplain ::env(MRT_FLOW) ::env(MRT_ABSTRACT)
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::env(SIGNOFF_MODE) $::SIGNOFF_MODE
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
if {[catch {source $::env(VIEWS_SDC)} message]} {
  stop "$::env(VIEWS_SDC): $message"
}

# The SPEF is read again because the arrival queries of the SDC leave each
# net with the reduced model of the first reading.
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc -no_timestamp -digits 3 $::env(VIEWS_SDC_OUT).new
  file rename -force $::env(VIEWS_SDC_OUT).new $::env(VIEWS_SDC_OUT)
}

# Summary per path group
set report_file $::env(VIEWS_REPORT)
set report [open $report_file.new w]
puts $report "Timing of $level, mode $::SIGNOFF_MODE, corner $corner ($process)"
puts $report "netlist      $::env(VIEWS_NETLIST)"
puts $report "parasitics   $::env(VIEWS_SPEF)"
puts $report "constraints  $::env(VIEWS_SDC)"
if {$level eq "mrt_top"} {
  puts $report "tile view    $::env(VIEWS_TILE_LIB)"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation: $annotation"
}
puts $report "annotation   $unannotated unannotated and $partial partially annotated drivers"
puts $report ""
puts $report "== summary"
puts $report [format "%-6s %-24s %10s %12s %8s" check group "wns ps" "tns ps" failing]

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

foreach {check side} {setup max hold min} {
  set total_tns 0.0
  set total_failing 0
  foreach group [lsort [sta::path_group_names]] {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $ends]} continue
    set worst [[lindex $ends 0] slack]
    set tns 0.0
    set failing 0
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 -slack_max 0] {
      if {[$end slack] < 0} {
        set tns [expr {$tns + [$end slack]}]
        incr failing
      }
    }
    set total_tns [expr {$total_tns + $tns}]
    incr total_failing $failing
    puts $report [format "%-6s %-24s %10s %12s %8d" $check $group [ps $worst] [ps $tns] $failing]
  }
  puts $report [format "%-6s %-24s %10s %12s %8d" $check all [ps [sta::worst_slack_cmd $side]] [ps $total_tns] $total_failing]
}
close $report

# Worst path of each group in full, the worst first
foreach {check side} {setup max hold min} {
  set handle [open $report_file.new a]
  puts $handle ""
  puts $handle "== worst $check paths"
  close $handle
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 >> $report_file.new
}
set handle [open $report_file.new a]
puts $handle ""
puts $handle "== end"
close $handle
file rename -force $report_file.new $report_file
