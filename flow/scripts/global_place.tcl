# Global placement, with the checks that gate every landing

source [file join [file dirname [info script]] load.tcl]

mrt_check_unconstrained
mrt_check_macros
mrt_check_supplies

# Port buffers first, so that the timing-driven placer sees the scan_en tree
# and the pin nets buffered as they will be.
buffer_ports

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The unit regions only guide global placement. Repair buffers join no
# region, and a full region stops legalization, so they are dropped here.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
set wns [sta::worst_slack -max -scene slow]
set tns [sta::total_negative_slack -max -scene slow]

write_db $out/$stage.odb
mrt_write_report $out/$stage.rpt [list \
  "setup_wns_ss_ps [format %.1f $wns]" \
  "setup_tns_ss_ps [format %.1f $tns]"]
