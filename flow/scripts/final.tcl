# Fill, final database, netlist and extracted timing

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Each filler in every threshold flavour, since the placer fills a site
# only with the flavour of its neighbours' implant
set fillers {}
foreach name $::env(MRT_FILL_CELLS) {
  regsub {_ASAP7_75t_[A-Z]+$} $name {} base
  foreach flavour {L SL} {
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour] ne "NULL"} {
      lappend fillers ${base}_ASAP7_75t_$flavour
    }
  }
}
filler_placement [lsort -unique $fillers]
global_connect
mrt_check_supplies
sta::redirect_string_begin
check_placement -verbose
set text [sta::redirect_string_end]
if {[regexp {(\d+) .*violations} $text]} {
  mrt_fail "illegal placement: $text"
}

# A Verilog reader refuses a net that has an instance's name, as the
# top's hand-built clock nets of run "top 4" had.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      mrt_fail "net $name shares its name with an instance and cannot be renamed"
    }
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/$stage.odb
write_def $out/$stage.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$stage.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$stage.spef
foreach corner $corners {
  read_spef -corner $corner $out/$stage.spef
}
mrt_budget_on_parasitics

set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_hold_paths.rpt
mrt_write_report $out/$stage.rpt [list \
  "setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene slow]]" \
  "setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene slow]]" \
  "hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene fast]]" \
  "hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene slow]]" \
  "cells $cells" \
  "cell_area_um2 [format %.1f $area]" \
  "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"]
