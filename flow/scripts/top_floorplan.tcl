# Top floorplan: mirrored tile pairs with their SRAMs, the west strip and the pins

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc size_um {master_name} {
  global db dbu
  set master [$db findMaster $master_name]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macros by lane: tile, row SRAM and node SRAM of each lane
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  switch $master {
    mrt_tile { dict set lanes $lane tile [$inst getName] }
    fakeram_256x128 { dict set lanes $lane row [$inst getName] }
    fakeram_256x64 { dict set lanes $lane node [$inst getName] }
  }
}
if {[dict size $lanes] != 8} {
  mrt_fail "found [dict size $lanes] lanes with macros, expected 8"
}
dict for {lane macros} $lanes {
  if {[dict size $macros] != 3} {
    mrt_fail "lane $lane has macros [dict keys $macros]"
  }
}

lassign [size_um mrt_tile] tile_width tile_height
lassign [size_um fakeram_256x128] row_width row_height
lassign [size_um fakeram_256x64] node_width node_height
set channel $::env(MRT_CHANNEL_UM)
set west_strip $::env(MRT_WEST_STRIP_UM)
set edge_strip $::env(MRT_EDGE_STRIP_UM)
set pair_gap $::env(MRT_PAIR_GAP_UM)
set site_width 0.054
set row_height_site 0.270

# Outline. A pair is row SRAM, tile, node column, mirrored tile and row
# SRAM, with a channel between each SRAM and its tile.
set pair_width [expr {2 * $row_width + $node_width + 2 * $tile_width + 4 * $channel}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height_site}]
set core_width [expr {$west_strip + 4 * $pair_width + 3 * $pair_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($tile_height + 2 * $edge_strip) / $row_height_site) * $row_height_site}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

# Macro placement on the site and row grid
proc snap {value origin step} {
  format %.3f [expr {$origin + round(($value - $origin) / $step) * $step}]
}
proc put_macro {name x y orientation} {
  global margin_x margin_y site_width row_height_site
  place_macro -macro_name $name -orientation $orientation \
    -location [list [snap $x $margin_x $site_width] [snap $y $margin_y $row_height_site]]
}

set tile_y [expr {$margin_y + ($core_height - $tile_height) / 2}]
set middle [expr {$tile_y + $tile_height / 2}]
set tile_x {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$margin_x + $west_strip + $pair * ($pair_width + $pair_gap)}]
  set even [dict get $lanes [expr {2 * $pair}]]
  set odd [dict get $lanes [expr {2 * $pair + 1}]]

  put_macro [dict get $even row] $x [expr {$middle - $row_height / 2}] MY
  set x [expr {$x + $row_width + $channel}]
  put_macro [dict get $even tile] $x $tile_y R0
  lappend tile_x $x
  set x [expr {$x + $tile_width + $channel}]
  # The two node SRAMs stand 1 um apart about the middle line.
  put_macro [dict get $even node] $x [expr {$middle + 0.5}] R0
  put_macro [dict get $odd node] $x [expr {$middle - 0.5 - $node_height}] R180
  set x [expr {$x + $node_width + $channel}]
  put_macro [dict get $odd tile] $x $tile_y MY
  lappend tile_x $x
  set x [expr {$x + $tile_width + $channel}]
  put_macro [dict get $odd row] $x [expr {$middle - $row_height / 2}] R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pins
set pin_h $::env(MRT_PIN_LAYER_H)
set pin_v $::env(MRT_PIN_LAYER_V)

# Each lane's pins lie over its own tile, bits rising west to east.
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {[lindex $tile_x $lane] + 0.05 * $tile_width}]
  set x1 [expr {[lindex $tile_x $lane] + 0.95 * $tile_width}]
  set north {}
  foreach bus {ctx_valid ctx_ready} {
    lappend north "$bus\[$lane\]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north "ctx_data\[[expr {8 * $lane + $bit}]\]"
  }
  foreach bus {res_valid res_ready} {
    lappend north "$bus\[$lane\]"
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend north "res_data\[[expr {32 * $lane + $bit}]\]"
  }
  spread_pins $north N $x0 $x1

  set south [list "smp_valid\[$lane\]" "smp_ready\[$lane\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend south "smp_data\[[expr {16 * $lane + $bit}]\]"
  }
  spread_pins $south S $x0 $x1
}

# West edge: AHB at the top, clocks and resets in the middle, scan below
set height $die_height
spread_pins [pin_list {ahb_h* ahb_irq}] W [expr {0.60 * $height}] [expr {0.97 * $height}]
spread_pins [pin_list {fab_clk fab_rst_n core_clk core_rst_n}] W [expr {0.50 * $height}] [expr {0.58 * $height}]
spread_pins [pin_list {scan_en scan_mode scan_in* scan_out*}] W [expr {0.03 * $height}] [expr {0.48 * $height}]

check_pins_placed

# Taps, with the rows cut back around each macro
set halo $::env(MRT_MACRO_HALO_UM)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo
mrt_check_macros

# The core reset's distribution register goes to the middle of the die,
# in the channel under the SRAMs between lanes 3 and 4. Global placement
# took it to the synchronizer at the west edge in runs "top 11" and "top
# 12", about 700 um from lane 7, and its path to lane 7's header gate, a
# clock gate whose clock comes 200 ps ahead of the flops', missed setup by
# 24.2 ps at global route after repair. The region only guides global
# placement, which drops it (global_place.tcl).
set reset_reg [$block findInst {core_reset_n$_DFF_P_}]
if {$reset_reg eq "NULL"} {
  mrt_fail "no core reset distribution register core_reset_n\$_DFF_P_"
}
set lane3 [$block findInst {g_lane\[3\].u_tile}]
set lane4 [$block findInst {g_lane\[4\].u_tile}]
if {$lane3 eq "NULL" || $lane4 eq "NULL"} {
  mrt_fail "no tiles of lanes 3 and 4 to place the reset register between"
}
set centre_x [expr {([[$lane3 getBBox] xMax] + [[$lane4 getBBox] xMin]) / 2}]
set centre_y [expr {[[$lane3 getBBox] yMin] + 6 * $dbu}]
set region [odb::dbRegion_create $block reset_centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre_x - 5 * $dbu}] [expr {$centre_y - 2 * $dbu}] \
  [expr {$centre_x + 5 * $dbu}] [expr {$centre_y + 2 * $dbu}]
[odb::dbGroup_create $region reset_centre] addInst $reset_reg

write_db $out/$stage.odb
set lines [list \
  "die_um [format {%.3f %.3f} $die_width $die_height]" \
  "tile_um [format {%.3f %.3f} $tile_width $tile_height]" \
  "pair_width_um [format %.3f $pair_width]"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lines [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
mrt_write_report $out/$stage.rpt $lines
