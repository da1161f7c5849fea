# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  mrt_fail "no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# SI is tied low until the chains are stitched after placement. One tie cell
# serves a run of flops that are neighbours by name, which keeps the tie
# nets short once the units are placed.
set tie_share 32
set swapped 0
set tie_net NULL
foreach flop $flops {
  if {$swapped % $tie_share == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $tie_share}]]
    set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$swapped / $tie_share}]]
    [$tie findITerm L] connect $tie_net
  }
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set total 0
set flop_total 0
foreach inst [$block getInsts] {
  incr total
  if {[[$inst getMaster] isSequential]} {
    incr flop_total
  }
}

write_db $out/$stage.odb
mrt_write_report $out/$stage.rpt [list \
  "scan_flops $swapped" \
  "sequential_cells $flop_total" \
  "cells $total" \
  "scan_share_pct [format %.1f [expr {100.0 * $swapped / max($flop_total, 1)}]]"]
