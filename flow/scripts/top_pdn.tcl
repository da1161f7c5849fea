# Top power grid: rails, M5 over the SRAMs, M6 onto the tiles' M5 straps, M7 to M9 above

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the straps above them. M8 and M9 carry power only.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um, half the earlier pitch. The channels between the tiles and the SRAMs
# are 6 um wide, so at a pitch of 5.4 a channel held one strap pair or two,
# and a pair could fall at its far side: in run "top 10" the lanes' clock root buffers
# beside the tile clock pins sat up to 3.1 um along the rails from the
# nearest strap and dropped 1.80% (VDD) and 1.77% (VSS), against about 1.2%
# a row away. At 2.7 no cell in a channel is more than 1.4 um from one.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 4.0
# The 19 M9 pairs are centred on the die, so that neither end is more than
# 22 um from a bump column. Run "top 5" had them from the west edge and
# dropped 1.83% at the east edge's row SRAM, 32 um beyond the last column.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 50.0 -offset 21.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The stock via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cut pitch is set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Tiles: the top M6 straps land on the tiles' M5 power pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mrt_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen

mrt_check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    mrt_fail "$net grid: $result"
  }
}

write_db $out/$stage.odb
set counts {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
}
set lines {}
dict for {layer count} $counts {
  lappend lines "shapes_$layer $count"
}
mrt_write_report $out/$stage.rpt $lines
