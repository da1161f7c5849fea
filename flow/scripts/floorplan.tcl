# Tile floorplan: outline, pins, taps and unit regions

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the measured cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$::env(MRT_UTILIZATION) / 100.0}]
set aspect $::env(MRT_ASPECT)
set site_width 0.054
set row_height 0.270
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# A margin of whole sites and rows keeps mirrored copies on the row grid at the top.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# Pins
set pin_h $::env(MRT_PIN_LAYER_H)
set pin_v $::env(MRT_PIN_LAYER_V)

# Each entry of MRT_PINS is side:from:to:patterns. The span runs along the
# edge, west to east or south to north, in fractions of the edge, or in um
# from the middle of the edge when it ends in "m".
proc edge_position {value length} {
  if {[string match *m $value]} {
    return [expr {$length / 2.0 + [string trimright $value m]}]
  }
  return [expr {$value * $length}]
}

foreach entry $::env(MRT_PINS) {
  lassign [split $entry :] side from to patterns
  set length [expr {$side in {N S} ? $die_width : $die_height}]
  set names [pin_list [split $patterns ,]]
  if {![llength $names]} {
    mrt_fail "pin entry $entry matches no port"
  }
  spread_pins $names $side [edge_position $from $length] [edge_position $to $length]
}

check_pins_placed

# Taps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Unit regions. Each entry of MRT_REGIONS is name:instance-prefix:x:y:width,
# with the centre and the width in fractions of the core. The height follows
# from the unit's cell area at MRT_REGION_DENSITY. The placer keeps other
# cells out of a region, so the density must leave room outside it.
set core [$block getCoreArea]
set region_density $::env(MRT_REGION_DENSITY)
set region_lines {}
foreach entry $::env(MRT_REGIONS) {
  lassign [split $entry :] name prefix centre_x centre_y width_fraction
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  if {![llength $members]} {
    mrt_fail "region $name: no instance under $prefix"
  }
  set width [expr {round($width_fraction * [$core dx])}]
  set height [expr {round($member_area / $region_density / $width)}]
  set x0 [expr {max([$core xMin], round([$core xMin] + $centre_x * [$core dx] - $width / 2.0))}]
  set y0 [expr {max([$core yMin], round([$core yMin] + $centre_y * [$core dy] - $height / 2.0))}]
  set x1 [expr {min([$core xMax], $x0 + $width)}]
  set y1 [expr {min([$core yMax], $y0 + $height)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend region_lines [format "region_%s %d cells, %.1f x %.1f um at (%.1f, %.1f)" $name [llength $members] \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
}

write_db $out/$stage.odb
set taps [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
mrt_write_report $out/$stage.rpt [concat [list \
  "cell_area_um2 [format %.1f $cell_area]" \
  "core_um [format {%.3f %.3f} $core_width $core_height]" \
  "die_um [format {%.3f %.3f} $die_width $die_height]" \
  "taps $taps"] $region_lines]
