# Liberty view of one level at one corner

source [file join [file dirname [info script]] load.tcl]

# Constraints as the flow reads them for its views, with both test controls
# free so that the view holds the arcs of every mode. Every set_driving_cell
# of the SDC is skipped, because the view would otherwise count the driver
# of the clock port into every arc.
set ::env(MRT_FLOW) 1
set ::env(MRT_ABSTRACT) 1
set ::clock_tree_built 1
set skipped_drivers 0
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {
  incr ::skipped_drivers
}
if {[catch {source $::env(VIEWS_SDC)} message]} {
  stop "$::env(VIEWS_SDC): $message"
}
puts "set_driving_cell skipped $skipped_drivers times"

read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

set view $::env(VIEWS_LIBERTY)
write_timing_model -library_name ${level}_$corner -cell_name $level $view.new
file rename -force $view.new $view
