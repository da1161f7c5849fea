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

proc mrt_check_unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $text -> verb count]} {
    mrt_fail "$count unconstrained endpoints"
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

# Macros must be placed, inside the core, on the placement grid, and clear
# of each other.
proc mrt_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
    lassign [$inst getOrigin] origin_x origin_y
    if {($origin_x - [$core xMin]) % $site_width || ($origin_y - [$core yMin]) % $row_height} {
      puts "macro $name is off the placement grid"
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
