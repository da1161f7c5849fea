# Tile views for the top: abstract LEF and one Liberty view per corner

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

set corner $::env(MRT_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
