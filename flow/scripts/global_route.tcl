# Global routing and repair on its parasitics

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MRT_SIGNAL_LAYERS) -clock $::env(MRT_CLOCK_LAYERS)
foreach {layer adjustment} $::env(MRT_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 30 -congestion_report_file $out/${stage}_congestion.rpt -verbose

estimate_parasitics -global_routing
mrt_budget_on_parasitics
set setup_before [sta::worst_slack -max -scene slow]
set hold_before [sta::worst_slack -min -scene fast]

# Repair on the routed estimate, rerouting only what moved
mrt_repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/${stage}_congestion_repair.rpt

estimate_parasitics -global_routing
if {![info exists ::env(MRT_GRT_TIMING_REPAIR)] || $::env(MRT_GRT_TIMING_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  set buffer_pct [expr {[info exists ::env(MRT_HOLD_BUFFER_PCT)] ? $::env(MRT_HOLD_BUFFER_PCT) : 20}]
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
        -max_buffer_percent $buffer_pct} result]} {
    if {![string match *RSZ-0060* $result]} {
      mrt_fail "hold repair: $result"
    }
    puts "hold repair stopped at the buffer limit of $buffer_pct%"
  }

  # Hold buffers load the nets that the first repair left just inside the
  # limits, as on lane 2's scan enable in run "top 5", so it runs again.
  mrt_repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/${stage}_congestion_timing.rpt

sta::redirect_string_begin
check_placement -verbose
set text [sta::redirect_string_end]
if {[regexp {(\d+) .*violations} $text]} {
  mrt_fail "illegal placement: $text"
}

estimate_parasitics -global_routing
set overflow 0
foreach file [glob -nocomplain $out/${stage}_congestion*.rpt] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match *violation* $line] || [string match *overflow* [string tolower $line]]} {
      incr overflow
    }
  }
  close $handle
}

write_db $out/$stage.odb
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_hold_paths.rpt
mrt_write_report $out/$stage.rpt [list \
  "setup_wns_ss_ps_before_repair [format %.1f $setup_before]" \
  "hold_wns_ff_ps_before_repair [format %.1f $hold_before]" \
  "setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene slow]]" \
  "setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene slow]]" \
  "hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene fast]]" \
  "congestion_report_lines $overflow"]
