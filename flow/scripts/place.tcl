# Placement repair and legalization

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# Hierarchical synthesis keeps constant operands at module boundaries, so
# that one tie cell can drive hundreds of inputs (734 in the weighted
# predictor of run "tile 4", far over the slew limit). Every load gets a tie
# cell of its own beside it, now that the loads are placed.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  if {$lib_cell eq ""} {
    mrt_fail "tie cell $cell not in the libraries"
  }
  repair_tie_fanout -separation $::env(TIE_SEPARATION) \
    [get_name [get_property $lib_cell library]]/$cell/$port
}

estimate_parasitics -placement
mrt_repair_design

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

# SLVT recovery. Synthesis and repair take SLVT wherever it is faster, which
# overshoots the share allowed. SLVT cells whose worst slack exceeds the
# margin go back to LVT, largest slack first, until the share is met.
set slvt_cells {}
set cell_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cell_total
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  lappend slvt_cells [list $worst $inst]
}
set excess [expr {[llength $slvt_cells] - int($::env(MRT_SLVT_MAX_PCT) / 100.0 * $cell_total)}]
set recovered 0
foreach entry [lsort -real -decreasing -index 0 $slvt_cells] {
  lassign $entry slack inst
  if {$recovered >= $excess || $slack < $::env(MRT_SLVT_MARGIN_PS)} break
  set lvt [string range [[$inst getMaster] getName] 0 end-1]
  replace_cell [$inst getName] $lvt
  incr recovered
}
puts "SLVT recovery: $recovered of [llength $slvt_cells] SLVT cells to LVT, $excess needed"

detailed_placement
optimize_mirroring
sta::redirect_string_begin
check_placement -verbose
set text [sta::redirect_string_end]
puts -nonewline $text
if {[regexp {(\d+) .*violations} $text]} {
  mrt_fail "illegal placement: $text"
}
estimate_parasitics -placement

# Figures at the slow corner with ideal clocks
set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]

set cells 0
set slvt 0
set flops 0
set scan_flops 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr flops
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isBlock]} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

write_db $out/$stage.odb
write_verilog $out/$stage.v
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_paths.rpt
mrt_write_report $out/$stage.rpt [list \
  "setup_wns_ss_ps [format %.1f $setup_wns]" \
  "setup_tns_ss_ps [format %.1f $setup_tns]" \
  "hold_wns_ff_ps [format %.1f $hold_wns]" \
  "cells $cells" \
  "flops $flops" \
  "scan_flops $scan_flops" \
  "cell_area_um2 [format %.1f $area]" \
  "utilization_pct [format %.1f [expr {100 * ($area + $tap_area) / $core_area}]]" \
  "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"]
