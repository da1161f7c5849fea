# Flat timing sessions, side by side, and their summary

set script_dir [file dirname [file normalize [info script]]]
set out [file normalize $::env(FLAT_DIR)]
set sessions [expr {[info exists ::env(FLAT_SESSIONS)] ? $::env(FLAT_SESSIONS) : "func:slow func:fast shift:slow shift:fast"}]
set timeout [expr {[info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 3600}]
set no_parasitics [expr {[info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1"}]
if {![info exists ::env(FLAT_SDC)]} {
  set ::env(FLAT_SDC) [file join [file dirname [file dirname $script_dir]] constraints mrt_top.sdc]
}
file mkdir $out

set summary {}
proc say {line} {
  lappend ::summary $line
  puts $line
  flush stdout
}

set figures 0
set failures 0
proc judge {verdict session name value unit target detail} {
  if {$verdict ne "NOTE"} {
    incr ::figures
  }
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
  set line [format "%-4s  %-10s  %-24s %9s %-2s  %-8s" $verdict $session $name $value $unit \
    [expr {$target eq "-" ? "" : "target $target"}]]
  if {$detail ne ""} {
    append line "  $detail"
  }
  say [string trimright $line]
}

say "Flat timing of mrt_top with eight mrt_tile copies"
say "top netlist   $::env(FLAT_TOP_NETLIST)"
say "tile netlist  $::env(FLAT_TILE_NETLIST)"
if {$no_parasitics} {
  say "parasitics    no parasitics (FLAT_NO_PARASITICS=1): ideal clocks, no wire load"
}

# FLAT_JOBS sessions run side by side (all of them unless set); each is
# one sta process. Their figures are read in the order of FLAT_SESSIONS.
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : [llength $sessions]}]
set run_start [clock seconds]
set running {}
proc finish {entry} {
  lassign $entry label chan start log
  set status [catch {close $chan} message options]
  # The session's time runs to the last write of its log, since the
  # sessions are collected in order rather than as each ends.
  set end [expr {[file exists $log] ? [file mtime $log] : [clock seconds]}]
  dict set ::done $label [list $status $message $options [expr {$end - $start}]]
}
set done {}
foreach session $sessions {
  lassign [split $session :] mode corner
  set label $mode/$corner
  set dir [file join $out ${mode}_$corner]
  file mkdir $dir
  file delete -force [file join $dir figures.txt]
  set log [file join $dir sta.log]
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_OUT) $dir
  foreach level {TOP TILE} {
    set spef FLAT_${level}_SPEF_$corner
    set ::env(FLAT_${level}_SPEF) [expr {[info exists ::env($spef)] ? $::env($spef) : ""}]
  }
  if {[llength $running] >= $jobs} {
    finish [lindex $running 0]
    set running [lrange $running 1 end]
  }
  set chan [open "|timeout $timeout sta -no_init -no_splash -exit [file join $script_dir flat_timing.tcl] >& $log" w]
  lappend running [list $label $chan [clock seconds] $log]
}
foreach entry $running {
  finish $entry
}

foreach session $sessions {
  lassign [split $session :] mode corner
  set label $mode/$corner
  set dir [file join $out ${mode}_$corner]
  set figure_file [file join $dir figures.txt]
  set log [file join $dir sta.log]
  if {!$no_parasitics} {
    foreach level {TOP TILE} {
      set spef FLAT_${level}_SPEF_$corner
      say "parasitics    $label [string tolower $level]: [expr {[info exists ::env($spef)] ? $::env($spef) : ""}]"
    }
  }
  lassign [dict get $done $label] status message options seconds
  set code 0
  if {$status} {
    set code 1
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
      set code [lindex $error_code 2]
    }
  }
  say ""
  say "$label: [expr {$seconds / 60}] min [expr {$seconds % 60}] s, sta exit $code, reports in $dir"

  set ended 0
  set before $failures
  if {[file readable $figure_file]} {
    set file [open $figure_file]
    foreach line [split [read $file] \n] {
      if {$line eq ""} continue
      if {[regexp {^END } $line]} {
        set ended 1
      } elseif {[regexp {^(PASS|FAIL|NOTE) (\S+) (\S+) (\S+) ([^|]*?) *(?:\| (.*))?$} $line -> verdict name value unit target detail]} {
        judge $verdict $label $name $value $unit $target $detail
      } else {
        judge FAIL $label unparsed - - - $line
      }
    }
    close $file
  }
  if {$code == 124} {
    judge FAIL $label session - - - "time-out after $timeout s"
  } elseif {!$ended && $code == 0} {
    judge FAIL $label session - - - "sta ended without its last figure"
  } elseif {!$ended} {
    judge FAIL $label session - - - "sta stopped with exit $code before its last figure"
  } elseif {$code != 0 && $failures == $before} {
    judge FAIL $label session - - - "sta exit $code with no failing figure"
  }
  if {!$ended && [file readable $log]} {
    set file [open $log]
    set tail [lrange [split [string trimright [read $file]] \n] end-4 end]
    close $file
    foreach line $tail {
      say "      log: $line"
    }
  } elseif {!$ended} {
    say "      $message"
  }
}

say ""
set total [expr {[clock seconds] - $run_start}]
set note " in [expr {$total / 60}] min [expr {$total % 60}] s[expr {$no_parasitics ? ", no parasitics" : ""}]"
if {$failures || !$figures} {
  say "FLAT FAIL: $failures of $figures figures fail$note"
} else {
  say "FLAT PASS: $figures figures$note"
}
set file [open [file join $out summary.txt] w]
puts $file [join $summary \n]
close $file
exit [expr {$failures || !$figures}]
