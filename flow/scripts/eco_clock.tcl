# Post-route clock balance of the top, on the parasitics extracted from the
# routed database (sourced by eco.tcl ahead of its hold repair).
#
# The tree stage lines the clock groups up on placement estimates (see
# top_clock.tcl). After routing they no longer line up: in the flat timing
# of run "top 14" the tile clock pins arrived from 709.7 ps (lane 7) to
# 736.4 ps (lane 5) at SS, so the tiles' sinks spread over 108.2 ps against
# 100, and the lanes' port reset synchronizers sat 15 to 35 ps after the
# mean of the port registers. The wires from the lane taps to the roots
# had added up to 40 ps where the estimate saw a few.
#
# This step measures each group as routed and changes only the delay cells
# ahead of its root: it swaps their cells, adds cells or takes them out,
# whichever comes nearest the target. The groups are those of the tree
# stage: each tile clock pin, each lane's ungated roots, each clock gate
# and each SRAM clock pin. The port registers of the top that stand alone
# (the reset synchronizers) move to the ungated leaf net nearest to them
# whose arrival lies nearest the target. The hold repair that follows in
# eco.tcl then sees the new clock.
#
# Settings (from the level's ECO settings file):
#   MRT_ECO_TILE_PORT_PS     mean of the tile's port registers after its
#                            clock pin at SS
#   MRT_ECO_TILE_PORT_MIN_PS earliest tile port register against that mean
#   MRT_ECO_CLOCK_CELLS      cells that the delay chains may use
#   MRT_ECO_CLOCK_TOLERANCE_PS  how far a group may stay from its target
#   MRT_ECO_SRAM_LEAD_PS     how far ahead of its earliest driver an SRAM's
#                            clock pin is aimed
#   MRT_ECO_PORT_REGISTERS   regular expressions of the top's own port
#                            registers that are placed on a leaf of their own
#   MRT_ECO_REHANG_UM        how far such a register may look for a leaf net

source [file join [file dirname [info script]] top_clock.tcl]

proc mrt_eco_timing {} {
  sta::find_timing_cmd 1
}

proc mrt_eco_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    mrt_fail "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc mrt_eco_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [mrt_eco_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc mrt_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Delay cells ahead of an instance's input, from upstream to downstream:
# buffers that the tree stage or this step added, each with one load.
proc mrt_eco_chain {inst input} {
  set chain {}
  set iterm [$inst findITerm $input]
  while 1 {
    set net [$iterm getNet]
    set driver [mrt_eco_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(clkdelay|ecoclk)_} [$cell getName]]} break
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set chain [linsert $chain 0 $cell]
    set iterm [$cell findITerm A]
  }
  return $chain
}

proc mrt_eco_insert {block inst input master} {
  global mrt_eco_added
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  set name ecoclk_$mrt_eco_added
  incr mrt_eco_added
  set output [mrt_new_clock_net $block ${name}_net]
  $iterm disconnect
  set box [$inst getBBox]
  set width [$master getWidth]
  set x [expr {[$box xMin] - $width}]
  set cell [mrt_new_buffer $block $master $name $x [expr {([$box yMin] + [$box yMax]) / 2}] $net $output]
  $iterm connect $output
  return [list $net $output]
}

proc mrt_eco_remove {cell} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  return [list $input]
}

# A group: name, instance, input and output terminal, the pins that it is
# measured at and the offset added to their mean.
proc mrt_eco_group_arrival {group} {
  lassign $group name inst input output pins offset
  return [expr {[mrt_eco_mean $pins] + $offset}]
}

# The chain of cells ahead of a group that comes nearest the target: each
# cell kind's count may change by up to three, and the cells that stay
# keep their place. delays: a dict from cell to its delay in ps.
proc mrt_eco_plan {chain arrival target delays} {
  set kinds [dict keys $delays]
  set now {}
  foreach kind $kinds {
    dict set now $kind 0
  }
  foreach cell $chain {
    set kind [[$cell getMaster] getName]
    if {![dict exists $now $kind]} {
      return ""
    }
    dict incr now $kind
  }
  set best ""
  set best_cost ""
  set combos [list {}]
  foreach kind $kinds {
    set next {}
    foreach combo $combos {
      for {set change -3} {$change <= 3} {incr change} {
        if {[dict get $now $kind] + $change < 0} continue
        lappend next [concat $combo [list $kind $change]]
      }
    }
    set combos $next
  }
  foreach combo $combos {
    set shift 0.0
    set edits 0
    foreach {kind change} $combo {
      set shift [expr {$shift + $change * [dict get $delays $kind]}]
      incr edits [expr {abs($change)}]
    }
    # A step costs 0.5 ps, so that fewer edits win a tie.
    set cost [expr {abs($arrival + $shift - $target) + 0.5 * $edits}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best $combo
    }
  }
  return $best
}

proc mrt_eco_apply {block group combo} {
  lassign $group name inst input
  set chain [mrt_eco_chain $inst $input]
  set changed {}
  # Cells to take out: from the downstream end of the chain
  foreach {kind change} $combo {
    for {set i 0} {$i < -$change} {incr i} {
      foreach cell [lreverse $chain] {
        if {[[$cell getMaster] getName] eq $kind} {
          lappend changed {*}[mrt_eco_remove $cell]
          set chain [lsearch -all -inline -not -exact $chain $cell]
          break
        }
      }
    }
  }
  foreach {kind change} $combo {
    for {set i 0} {$i < $change} {incr i} {
      lappend changed {*}[mrt_eco_insert $block $inst $input [[ord::get_db] findMaster $kind]]
    }
  }
  return $changed
}

# Delay of each chain cell kind, on a chain of the given group as routed:
# the last cell's delay to the next pin, and the change when it is swapped
# for each kind in turn. A swap keeps the nets and their extracted
# parasitics, which an added cell would not have until it is routed.
proc mrt_eco_cell_delays {group cells} {
  lassign $group name inst input
  set cell [lindex [mrt_eco_chain $inst $input] end]
  if {$cell eq ""} {
    mrt_fail "group $name has no delay cell to measure"
  }
  set own [$cell getMaster]
  set cell_name [$cell getName]
  set base_delay [expr {[mrt_eco_arrival [get_pins [$inst getName]/$input]] - \
    [mrt_eco_arrival [get_pins $cell_name/A]]}]
  set base [mrt_eco_group_arrival $group]
  set delays {}
  foreach kind $cells {
    set master [[ord::get_db] findMaster $kind]
    if {$master eq "NULL"} {
      mrt_fail "MRT_ECO_CLOCK_CELLS names $kind, which no library holds"
    }
    $cell swapMaster $master
    mrt_eco_timing
    set delay [expr {$base_delay + [mrt_eco_group_arrival $group] - $base}]
    $cell swapMaster $own
    mrt_eco_timing
    if {$delay <= 0} {
      mrt_fail "a $kind ahead of $name adds no delay ($delay ps)"
    }
    dict set delays $kind $delay
  }
  return $delays
}

# The groups of the tree stage, found by the names that it gave its roots
proc mrt_eco_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkroot_([a-z]+)(\d*)_(\d+)$} $name -> kind number lane]} continue
    set output [[$inst findITerm Y] getNet]
    switch $kind {
      tile {
        set pins [mrt_sink_pins $output]
        lappend groups [list tile_$lane $inst A Y $pins $::env(MRT_ECO_TILE_PORT_PS)]
      }
      free - freew {
        lappend groups [list ${kind}_$lane $inst A Y [mrt_sink_pins $output] 0.0]
      }
      gates - gatesw {
        # Each gate, behind the builder's buffers and any delay cells
        set front [list $output]
        while {[llength $front]} {
          set net [lindex $front 0]
          set front [lrange $front 1 end]
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match ICG* [[$load getMaster] getName]]} {
              set gated [[$load findITerm GCLK] getNet]
              set pins [mrt_sink_pins $gated]
              if {[llength $pins]} {
                lappend groups [list gate_[$load getName]_$lane $load CLK GCLK $pins 0.0]
              }
            } elseif {![[$load getMaster] isSequential] && [$load findITerm Y] ne "NULL"
                      && [[$load findITerm Y] getNet] ne "NULL"} {
              # through the builder's buffers and the delay cells
              lappend front [[$load findITerm Y] getNet]
            }
          }
        }
      }
      sram {
        lappend groups [list sram${number}_$lane $inst A Y [mrt_sink_pins $output] 0.0]
      }
    }
  }
  return $groups
}

# Earliest arrival among the registers that drive an SRAM's inputs: the
# top's registers as timed, a tile's port registers from its clock pin.
proc mrt_eco_sram_drivers {ram} {
  set inputs {}
  foreach pattern {addr_in* wd_in* we_in* ce_in*} {
    lappend inputs {*}[get_pins -quiet [$ram getName]/$pattern]
  }
  set earliest ""
  set planned ""
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set driver [sta::sta_to_db_inst $start]
    if {$driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock]} {
      set pin [get_pins [$driver getName]/core_clk]
      set offset [expr {$::env(MRT_ECO_TILE_PORT_PS) + $::env(MRT_ECO_TILE_PORT_MIN_PS)}]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set pin [get_pins [$driver getName]/CLK]
      set offset 0.0
    } else {
      continue
    }
    set now [expr {[mrt_eco_arrival $pin] + $offset}]
    set later [expr {[mrt_eco_planned $pin [mrt_eco_arrival $pin]] + $offset}]
    if {$earliest eq "" || $now < $earliest} {
      set earliest $now
    }
    if {$planned eq "" || $later < $planned} {
      set planned $later
    }
  }
  if {$earliest eq ""} {
    mrt_fail "no clocked driver of [$ram getName]"
  }
  return [list $earliest $planned]
}

# Leaf nets of the ungated tree: driven by a clock buffer, loaded only by
# registers, with no clock gate upstream.
proc mrt_eco_ungated_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [mrt_eco_driver $net]
    if {$driver eq ""} continue
    set registers 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        incr other
      }
    }
    if {!$registers || $other} continue
    # Upstream to the trunk: no gate on the way
    set gated 0
    set up $driver
    for {set depth 0} {$depth < 60} {incr depth} {
      set cell [$up getInst]
      if {[string match ICG* [[$cell getMaster] getName]]} {
        set gated 1
        break
      }
      set a [$cell findITerm A]
      if {$a eq "NULL" || [$a getNet] eq "NULL"} break
      set up [mrt_eco_driver [$a getNet]]
      if {$up eq ""} break
    }
    if {$gated} continue
    lappend leaves $net
  }
  return $leaves
}

proc mrt_eco_net_arrival {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $skip [$iterm getInst]] >= 0} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $pins]} {
    return ""
  }
  return [mrt_eco_mean $pins]
}

proc mrt_eco_range {values} {
  return [format "%.1f-%.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mrt_eco_shift {combo delays} {
  set shift 0.0
  foreach {kind change} $combo {
    set shift [expr {$shift + $change * [dict get $delays $kind]}]
  }
  return $shift
}

# The step is planned on the arrivals as extracted and applied once: cells
# that it adds have no parasitics until the ECO route, so a second
# measurement here would be less exact than the first. The planned
# arrivals are reported; the stage's own extraction after the route and
# sign-off give the real ones.
proc mrt_eco_clock {block} {
  global mrt_eco_added
  set mrt_eco_added 0
  set tolerance $::env(MRT_ECO_CLOCK_TOLERANCE_PS)
  set lines {}
  mrt_eco_timing
  set groups [mrt_eco_groups $block]
  set tiles [lsearch -all -inline -glob -index 0 $groups tile_*]
  if {[llength $tiles] != 8} {
    mrt_fail "the clock ECO finds [llength $tiles] tile groups, not 8"
  }
  set registers [lsearch -all -inline -not -glob -index 0 $groups sram*]
  set srams [lsearch -all -inline -glob -index 0 $groups sram*]

  # Arrivals as routed, and the group of each register and tile pin
  set arrival {}
  set group_of {}
  foreach group $groups {
    dict set arrival [lindex $group 0] [mrt_eco_group_arrival $group]
    if {[string match sram* [lindex $group 0]]} continue
    foreach pin [lindex $group 4] {
      dict set group_of [get_full_name $pin] [lindex $group 0]
    }
  }
  set tile_means [lsort -real [lmap group $tiles {dict get $arrival [lindex $group 0]}]]
  # The target is the median of the tiles' port register means.
  set target [expr {([lindex $tile_means 3] + [lindex $tile_means 4]) / 2.0}]
  set delays [mrt_eco_cell_delays [lindex $tiles 0] $::env(MRT_ECO_CLOCK_CELLS)]
  lappend lines [format "eco_clock_target_ps %.1f" $target]
  lappend lines "eco_clock_cell_delays_ps [join [lmap {kind delay} $delays {format %s:%.1f $kind $delay}] { }]"

  # Registers and tiles
  set shift {}
  set plans {}
  foreach group $registers {
    lassign $group name inst input
    dict set shift $name 0.0
    set now [dict get $arrival $name]
    if {abs($now - $target) <= $tolerance} continue
    set combo [mrt_eco_plan [mrt_eco_chain $inst $input] $now $target $delays]
    if {$combo eq ""} continue
    dict set shift $name [mrt_eco_shift $combo $delays]
    lappend plans $group $combo
  }
  set tile_before [lmap group $tiles {dict get $arrival [lindex $group 0]}]
  set tile_after [lmap group $tiles {expr {[dict get $arrival [lindex $group 0]] + [dict get $shift [lindex $group 0]]}}]
  set register_before [lmap group $registers {dict get $arrival [lindex $group 0]}]
  set register_after [lmap group $registers {expr {[dict get $arrival [lindex $group 0]] + [dict get $shift [lindex $group 0]]}}]
  lappend lines "eco_clock_tile_port_ps_before [mrt_eco_range $tile_before]"
  lappend lines "eco_clock_tile_port_ps_planned [mrt_eco_range $tile_after]"
  lappend lines "eco_clock_groups_ps_before [mrt_eco_range $register_before] ([llength $registers] groups)"
  lappend lines "eco_clock_groups_ps_planned [mrt_eco_range $register_after]"

  # Planned arrival at a register's clock pin
  proc ::mrt_eco_planned {pin arrival} {
    set name [get_full_name $pin]
    if {[dict exists $::mrt_eco_group_of $name]} {
      return [expr {$arrival + [dict get $::mrt_eco_shift_of [dict get $::mrt_eco_group_of $name]]}]
    }
    return $arrival
  }
  set ::mrt_eco_group_of $group_of
  set ::mrt_eco_shift_of $shift

  # SRAMs: each clock pin a lead ahead of its earliest driver as planned
  set offsets_before {}
  set offsets_after {}
  foreach group $srams {
    lassign $group name inst input output pins
    set ram [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
    lassign [mrt_eco_sram_drivers $ram] earliest planned
    set now [dict get $arrival $name]
    lappend offsets_before [expr {$earliest - $now}]
    set aim [expr {$planned - $::env(MRT_ECO_SRAM_LEAD_PS)}]
    set moved 0.0
    if {abs($now - $aim) > $tolerance} {
      set combo [mrt_eco_plan [mrt_eco_chain $inst $input] $now $aim $delays]
      if {$combo ne ""} {
        set moved [mrt_eco_shift $combo $delays]
        lappend plans $group $combo
      }
    }
    lappend offsets_after [expr {$planned - $now - $moved}]
  }
  lappend lines "eco_clock_sram_lead_ps_before [mrt_eco_range $offsets_before]"
  lappend lines "eco_clock_sram_lead_ps_planned [mrt_eco_range $offsets_after]"

  # The top's own port registers, each onto the ungated leaf net within
  # reach whose registers arrive nearest the target as planned
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(MRT_ECO_REHANG_UM) * $dbu}]
  set leaves {}
  foreach net [mrt_eco_ungated_leaves $block] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [mrt_eco_planned $pin [mrt_eco_arrival $pin]]}]
    }
    lassign [[[mrt_eco_driver $net] getInst] getLocation] x y
    lappend leaves [list $net [expr {$sum / [llength $pins]}] $x $y]
  }
  set port_before {}
  set port_after {}
  set rehang {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $::env(MRT_ECO_PORT_REGISTERS) {
      if {[regexp $pattern $name]} {
        set match 1
      }
    }
    if {!$match || ![[$inst getMaster] isSequential]} continue
    set pin [get_pins $name/CLK]
    set now [mrt_eco_planned $pin [mrt_eco_arrival $pin]]
    lappend port_before [mrt_eco_arrival $pin]
    lassign [$inst getLocation] x y
    set best ""
    set best_arrival $now
    foreach leaf $leaves {
      lassign $leaf net leaf_arrival lx ly
      if {abs($lx - $x) + abs($ly - $y) > $reach} continue
      if {abs($leaf_arrival - $target) < abs($best_arrival - $target) - $tolerance} {
        set best $net
        set best_arrival $leaf_arrival
      }
    }
    lappend port_after $best_arrival
    if {$best ne ""} {
      lappend rehang [$inst findITerm CLK] $best
    }
  }
  if {![llength $port_before]} {
    mrt_fail "MRT_ECO_PORT_REGISTERS names no register"
  }
  lappend lines "eco_clock_port_registers_ps_before [mrt_eco_range $port_before]"
  lappend lines "eco_clock_port_registers_ps_planned [mrt_eco_range $port_after] ([expr {[llength $rehang] / 2}] moved)"

  # The edits
  set edited 0
  foreach {group combo} $plans {
    mrt_eco_apply $block $group $combo
    incr edited
  }
  foreach {iterm net} $rehang {
    $iterm disconnect
    $iterm connect $net
  }
  mrt_eco_timing
  lappend lines "eco_clock_groups_edited $edited" "eco_clock_cells_added $mrt_eco_added"
  puts [join $lines \n]
  return $lines
}
