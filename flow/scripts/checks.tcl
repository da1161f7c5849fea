# Stage checks that stop the flow

proc mrt_fail {message} {
  puts "MRT-ERROR $message"
  exit 1
}

# Read the constraints and stop on any object that they name and the
# design lacks, since a silent miss drops the constraint.
proc mrt_read_sdc {file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $file} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    mrt_fail "reading $file: $result"
  }
  set misses [regexp -all -line -inline {^.*(not found|matched no|no match).*$} $text]
  if {[llength $misses]} {
    mrt_fail "[llength $misses] constraint objects in $file match nothing"
  }
}

# The port budgets count from the register whose clock arrives nearest the
# mean, picked on the parasitics that are loaded when the SDC is read. A
# stage reads the SDC before it has any, so the reference differs from the
# one that sign-off picks on extracted parasitics: by 8.4 ps at FF on run
# "top 10" and by about 30 ps at SS on run "top 13". With
# MRT_BUDGET_ON_PARASITICS set, a stage reads the SDC again once its
# parasitics are loaded. On the routed top 13 with sign-off's parasitics,
# the register picked with both corners loaded lay within 0.1 ps of the one
# picked with each corner alone, as sign-off loads them.
proc mrt_budget_on_parasitics {} {
  if {[info exists ::env(MRT_BUDGET_ON_PARASITICS)] && $::env(MRT_BUDGET_ON_PARASITICS)} {
    mrt_read_sdc $::env(MRT_SDC)
  }
}

# Endpoints named in MRT_UNSTITCHED are left out while the scan chains are
# not stitched: the tiles' scan outputs are still tied low, so their views
# carry no arc that could clock the top's scan_out ports.
proc mrt_check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set exempt [expr {[info exists ::env(MRT_UNSTITCHED)] ? $::env(MRT_UNSTITCHED) : ""}]
  if {[regexp {There (is|are) \d+ unconstrained endpoint.*} $text list]} {
    set count 0
    set skipped 0
    foreach line [lrange [split $list \n] 1 end] {
      set endpoint [string trim $line]
      if {$endpoint eq "" || [string match Warning* $endpoint]} continue
      set matched 0
      foreach pattern $exempt {
        if {[string match $pattern $endpoint]} {
          set matched 1
        }
      }
      if {$matched} {
        incr skipped
      } else {
        incr count
      }
    }
    if {$skipped} {
      puts "unconstrained endpoints not judged before chain stitching: $skipped"
    }
    if {$count} {
      mrt_fail "$count unconstrained endpoints"
    }
  }
  if {[regexp -line {^Warning: .*(no clock|unclocked).*$} $text line]} {
    mrt_fail "clocking: $line"
  }
}

# Every supply pin of every instance must sit on a supply net.
proc mrt_check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    mrt_fail "$open supply pins are not on a supply net"
  }
}

# Macros must be placed, inside the core, on the manufacturing grid, and
# clear of each other. place_macro itself puts their pins on the tracks.
proc mrt_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      puts "macro $name is not placed"
      incr bad
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr bad
    }
    if {$x0 % $grid || $y0 % $grid} {
      puts "macro $name at ($x0, $y0) is off the manufacturing grid"
      incr bad
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "macros $name and $other_name overlap"
        incr bad
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$bad} {
    mrt_fail "$bad illegal macro placements"
  }
}

proc mrt_write_report {name lines} {
  set file [open $name w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# repair_design with the level's margins: MRT_SLEW_MARGIN and MRT_CAP_MARGIN
# in percent of the limits, MRT_MAX_WIRE_UM for the longest unbuffered
# wire. Unset, the repair runs at the limits themselves. At the top, the
# routed nets from the west ports to the tiles came out up to 45% over the
# estimate of global routing (run "top 4": input344/Y 0.463 ns against
# 0.32 after detailed routing).
proc mrt_repair_design {} {
  set args {}
  foreach {name flag} {MRT_SLEW_MARGIN -slew_margin MRT_CAP_MARGIN -cap_margin} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $flag $::env($name)
    }
  }
  if {[info exists ::env(MRT_MAX_WIRE_UM)] && $::env(MRT_MAX_WIRE_UM) ne ""} {
    lappend args -max_wire_length $::env(MRT_MAX_WIRE_UM)
  }
  repair_design {*}$args
}
