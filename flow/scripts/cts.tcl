# Clock tree synthesis and repair on the propagated clocks

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# The platform's clock wire estimate is a thin-layer figure. The tree runs
# on M5 and above.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins come off the net before the tree is built, because the
# builder would put them on a macro tree of their own, clocked well before
# the feeder flops that drive them.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  lappend srams [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}

repair_clock_inverters
set tree_options [list -sink_clustering_enable \
  -root_buf $::env(MRT_CTS_ROOT_BUF) -buf_list $::env(MRT_CTS_BUF_LIST) \
  -sink_clustering_size $::env(MRT_CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(MRT_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets]
# A level with an own trunk (MRT_CTS_TRUNK) builds it first, and the builder
# then makes a tree for each net at its end, without balancing them.
set trunk [expr {[info exists ::env(MRT_CTS_TRUNK)] && $::env(MRT_CTS_TRUNK)}]
set leaf_lines {}
if {$trunk} {
  source [file join [file dirname [info script]] top_clock.tcl]
  lassign [mrt_top_trunk $block] clock_nets balance_groups
  detailed_placement
  clock_tree_synthesis {*}$tree_options -obstruction_aware -clk_nets [join $clock_nets " "]

  # The builder left leaf buffers at one end of their sinks, and spread
  # few registers over wide nets (see mrt_split_leaves).
  set leaf_lines [mrt_split_leaves $block]
} else {
  clock_tree_synthesis {*}$tree_options
}

# Each SRAM clock pin joins the leaf net that clocks most of the flops
# driving its inputs.
set hung {}
foreach entry $srams {
  lassign $entry inst root_net
  set leaf_count {}
  set inputs {}
  foreach pattern {addr_in* wd_in* we_in* ce_in*} {
    lappend inputs {*}[get_pins -quiet [$inst getName]/$pattern]
  }
  foreach start [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    set driver [sta::sta_to_db_inst $start]
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} continue
    set clock_iterm [$driver findITerm CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    dict incr leaf_count [[$clock_iterm getNet] getName]
  }
  if {![dict size $leaf_count]} {
    mrt_fail "no clocked driver of [$inst getName]"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaf_count] 0]
  [$inst findITerm clk] connect [$block findNet $best]
  lappend hung "[$inst getName] $best"
}
puts "SRAM clock pins on the register tree:\n[join $hung \n]"

detailed_placement
set ::clock_tree_built 1
mrt_read_sdc $::env(MRT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Registers on the data ports (clock, scan and test ports aside): their
# clock arrivals about their mean at the slow corner, which review R7 of the
# design review holds to 25 ps in the tile.
proc mrt_port_drivers {ports} {
  set drivers {}
  foreach port $ports {
    lappend drivers {*}[get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  }
  return $drivers
}
proc mrt_port_pins {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern {core_clk fab_clk scan_en scan_mode scan_in* scan_out*} {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to [mrt_port_drivers $outputs] -flat -only_cells]]
  set pins {}
  foreach cell $cells {
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    foreach pin [get_pins -quiet [get_full_name $cell]/CLK] {
      lappend pins [get_full_name $pin]
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    mrt_fail "no registers on the data ports"
  }
  return $pins
}
# A dict from each port register's clock pin to its offset from the mean
# late arrival, in ps
proc mrt_port_offsets {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set offsets {}
  foreach pin $pins arrival $arrivals {
    dict set offsets $pin [expr {$arrival - $mean}]
  }
  return $offsets
}
proc mrt_port_spread {pins} {
  set worst 0.0
  set worst_pin ""
  dict for {pin offset} [mrt_port_offsets $pins] {
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "port registers: %d, worst offset %.1f ps at %s" [llength $pins] $worst $worst_pin]
  return [expr {abs($worst)}]
}

# The builder lines gated branches up with delay buffers ahead of their
# clock gates, and in run "tile 6" a gate's registers still came 28 ps
# after the mean of the port registers (u_walker's root word, behind a
# delay buffer in front of its gate). Where the port registers of a
# delay buffer's fanout all arrive late, the buffer comes out, one round
# at a time, while that lowers the spread.
proc mrt_trim_port_clock {block pins} {
  set removed 0
  set spread [mrt_port_spread $pins]
  set lines [list [format "port_spread_before_trim_ps %.1f" $spread]]
  for {set round 0} {$round < 8} {incr round} {
    set offsets [mrt_port_offsets $pins]
    # delay buffers on the clock paths of port registers, with their offsets
    set seen {}
    dict for {pin offset} $offsets {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} break
        if {[string match delaybuf* [$driver getName]]} {
          dict lappend seen [$driver getName] $offset
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    # the buffer whose port registers are all late, with the most of them
    set best ""
    set best_count 0
    dict for {name list} $seen {
      if {[tcl::mathfunc::min {*}$list] > 10.0 && [llength $list] > $best_count} {
        set best $name
        set best_count [llength $list]
      }
    }
    if {$best eq ""} break
    set buffer [$block findInst $best]
    set master [$buffer getMaster]
    set location [$buffer getLocation]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm connect $input_net
    }
    estimate_parasitics -placement
    set after [mrt_port_spread $pins]
    if {$after >= $spread} {
      # no gain: the buffer goes back where it was
      set buffer [odb::dbInst_create $block $master $best]
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
      }
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm Y] connect $output_net
      estimate_parasitics -placement
      puts [format "kept %s: its removal took the spread from %.1f to %.1f ps" $best $spread $after]
      break
    }
    puts [format "removed %s ahead of %d port registers: spread %.1f -> %.1f ps" $best $best_count $spread $after]
    odb::dbNet_destroy $output_net
    incr removed
    set spread $after
  }
  lappend lines "port_trim_buffers $removed" [format "port_spread_ss_ps %.1f" $spread]
  return $lines
}

set spread_lines {}
if {!$trunk} {
  set port_pins [mrt_port_pins]
  set spread_lines [mrt_trim_port_clock $block $port_pins]
}
set balance_lines {}
if {$trunk} {
  set balance_lines [mrt_balance_roots $block $balance_groups]
  puts [join $balance_lines \n]
  detailed_placement
  estimate_parasitics -placement
}

write_db $out/${stage}_tree.odb
report_clock_skew -setup -scenes slow > $out/${stage}_skew.rpt
report_clock_skew -hold -scenes fast >> $out/${stage}_skew.rpt

# Repair on the built tree. Hold first at the fast corner, then setup with
# the hold margin kept.
mrt_budget_on_parasitics
set hold_before [sta::worst_slack -min -scene fast]
# At the buffer limit the repair stops with what it has done, and the
# remaining misses are reported rather than ending the stage.
set buffer_pct [expr {[info exists ::env(MRT_HOLD_BUFFER_PCT)] ? $::env(MRT_HOLD_BUFFER_PCT) : 20}]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -max_buffer_percent $buffer_pct} result]} {
  if {![string match *RSZ-0060* $result]} {
    mrt_fail "hold repair: $result"
  }
  puts "hold repair stopped at the buffer limit of $buffer_pct%"
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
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

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_buffers
  }
}

write_db $out/$stage.odb
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $out/${stage}_hold_paths.rpt
mrt_write_report $out/$stage.rpt [concat [list \
  "setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene slow]]" \
  "setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene slow]]" \
  "hold_wns_ff_ps_before_repair [format %.1f $hold_before]" \
  "hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene fast]]" \
  "hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene slow]]" \
  "hold_buffers $hold_buffers" \
  "clock_buffers $clock_buffers" \
  "srams_hung [llength $hung]"] $leaf_lines $balance_lines $spread_lines]
