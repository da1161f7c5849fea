# Flat timing of mrt_top with its eight tiles, one mode and corner a session

set signoff_mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set figures [open [file join $out figures.txt] w]
set failed 0

# A figure line is "VERDICT NAME VALUE UNIT TARGET | DETAIL", read back by run.tcl.
proc record {verdict name value unit target {detail ""}} {
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
  if {[string is double -strict $value]} {
    set value [format %.1f $value]
  }
  set line "$verdict $name $value $unit $target"
  if {$detail ne ""} {
    append line " | $detail"
  }
  puts $::figures $line
  flush $::figures
  puts "FIGURE $line"
}

proc at_least {name value unit limit {detail ""}} {
  set verdict [expr {[string is double -strict $value] && $value >= $limit ? "PASS" : "FAIL"}]
  record $verdict $name $value $unit ">= $limit" $detail
}

proc at_most {name value unit limit {detail ""}} {
  set verdict [expr {[string is double -strict $value] && $value <= $limit ? "PASS" : "FAIL"}]
  record $verdict $name $value $unit "<= $limit" $detail
}

proc stop {name message} {
  record FAIL $name - - - $message
  close $::figures
  exit 1
}

proc step {label} {
  puts "step $label at [expr {([clock milliseconds] - $::started) / 1000}] s"
}
set started [clock milliseconds]

# Inputs
set parasitics [expr {!([info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1")}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_PCT)] ? $::env(FLAT_UNANNOTATED_PCT) : 0.1}]

set missing 0
foreach {name file} [list netlist_top $top_netlist netlist_tile $tile_netlist] {
  if {![file readable $file]} {
    record FAIL $name - - - "missing: $file"
    incr missing
  }
}
if {$parasitics} {
  foreach {name file} [list spef_top $top_spef spef_tile $tile_spef] {
    if {$file eq "" || ![file readable $file]} {
      record FAIL $name - - - "missing: '$file'"
      incr missing
    }
  }
} else {
  record NOTE parasitics - - - "no parasitics: ideal clocks and no wire load, asked for by FLAT_NO_PARASITICS=1"
}
if {$missing} {
  stop inputs "$missing input files missing"
}

# Libraries
suppress_msg 1212
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set process [dict get {slow SS fast FF} $corner]
set patterns {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend patterns asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*
  }
}
lappend patterns asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib* fakeram_256x128.lib fakeram_256x64.lib
foreach pattern $patterns {
  set files [glob -nocomplain -directory $lib_dir $pattern]
  if {[llength $files] != 1} {
    stop libraries "$pattern matches [llength $files] files in $lib_dir"
  }
  read_liberty [lindex $files 0]
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  stop libraries "the time unit is not 1 ps"
}
step libraries

# Netlists. The tile module comes from the tile's netlist, and every copy
# in the top links to it.
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set status [catch {link_design mrt_top} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status || ![sta::network_is_linked]} {
  stop link "link_design mrt_top: $message"
}
foreach {-> module} [regexp -all -inline -line {module (\S+) not found} $text] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    stop link "$module has no Liberty cell and no netlist"
  }
}

set tiles {}
set memories {}
for {set lane 0} {$lane < 8} {incr lane} {
  set tile [get_cells -quiet "g_lane\[$lane\].u_tile"]
  if {[llength $tile] != 1 || [$tile is_leaf] || [get_property $tile ref_name] ne "mrt_tile"} {
    stop link "g_lane\[$lane\].u_tile is not a linked copy of the tile's netlist"
  }
  lappend tiles $lane $tile
  foreach {kind master} {row fakeram_256x128 node fakeram_256x64} {
    set ram [get_cells -quiet "g_lane\[$lane\].u_slice/u_${kind}_sram/u_ram"]
    if {[llength $ram] != 1 || [get_property $ram ref_name] ne $master} {
      stop link "g_lane\[$lane\] has no $master for its $kind SRAM"
    }
    lappend memories "g_lane\[$lane\] $kind" $ram
  }
}
puts "leaf instances [sta::network_leaf_instance_count]"
step link

# Parasitics: the top's, then the tile's once for each copy
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop parasitics "report_parasitic_annotation gave no driver counts"
  }
  return [list $unannotated $partial]
}

if {$parasitics} {
  lassign [annotation] drivers
  read_spef $top_spef
  foreach {lane tile} $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  lassign [annotation] unannotated partial
  report_parasitic_annotation -report_unannotated > [file join $out parasitics.rpt]

  # A driver without a load has no net to annotate: the tree builder's
  # dummy loads (2,038 of the 2,040 unannotated drivers of run top 6) and
  # unread inputs. Those are counted apart; a name that can't be found
  # stays unannotated.
  set handle [open [file join $out parasitics.rpt]]
  set unloaded 0
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      continue
    }
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unloaded
    }
  }
  close $handle
  set drivers [expr {$drivers - $unloaded}]
  set unannotated [expr {$unannotated - $unloaded}]
  set annotated [expr {$drivers - $unannotated - $partial}]
  at_most unannotated_pct [expr {100.0 * ($unannotated + $partial) / $drivers}] % $unannotated_limit \
    "$annotated of $drivers loaded drivers annotated, $unannotated unannotated, $partial partially ($unloaded drivers without a load left out)"
  step parasitics
}

# Constraints, as sign-off reads them. The SDC is read after the SPEF, so
# that its port budgets count from the clock arrival with parasitics. It
# runs at global level and sets names such as mode and srams, so this
# script keeps clear of them.
unset -nocomplain ::env(MRT_FLOW)
set ::SIGNOFF_MODE $signoff_mode
if {$parasitics} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {read_sdc $::env(FLAT_SDC)} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  stop constraints "read_sdc: $message"
}
set misses [regexp -all -line -inline {^.*(not found|matched no|no match).*$} $text]
if {[llength $misses]} {
  stop constraints "[llength $misses] objects in the SDC match nothing"
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# mode shift every register behind a clock gate had no clock. scan_en is
# therefore held at the scan flops' SE pins only, and the gates' SE pins
# stay free, where a gate passes the clock as it does in mode func.
if {$signoff_mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held 0
  set gates 0
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [[[$pin instance] cell] name]]} {
      incr gates
      continue
    }
    set_case_analysis 1 $pin
    incr held
  }
  if {!$held || !$gates} {
    stop constraints "scan enable held at $held flop pins, $gates clock gates left free"
  }
  puts "scan enable held at $held flop pins, $gates clock gates left free"
}
step constraints

# Setup and hold
foreach {check side} {setup max hold min} {
  at_least ${check}_wns [worst_slack -$side] ps 0
  at_least ${check}_tns [total_negative_slack -$side] ps 0
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pin} > [file join $out ${check}_paths.rpt]
}
step slack

# Paths across each tile boundary, with the clock pin left out
proc worst_through {pins side} {
  set worst ""
  set endpoint ""
  foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [$end pin]]
    }
  }
  return [list $worst $endpoint]
}

set boundary [open [file join $out boundary.rpt] w]
puts $boundary [format "%-18s %-5s %-9s %10s  %s" tile check direction "slack ps" endpoint]
set boundary_paths [file join $out boundary_paths.rpt]
file delete $boundary_paths
foreach {lane tile} $tiles {
  set parity [expr {$lane % 2 ? "odd" : "even"}]
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects $tile -filter "direction == $direction"] {
      if {[get_name $pin] ne "core_clk"} {
        lappend pins $pin
      }
    }
    foreach {check side} {setup max hold min} {
      lassign [worst_through $pins $side] slack endpoint
      puts $boundary [format "%-18s %-5s %-9s %10s  %s" [get_full_name $tile] $check $direction \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $endpoint]
      if {$slack eq ""} {
        set boundary_none($check,$parity) 1
        continue
      }
      if {![info exists boundary_worst($check,$parity)] || $slack < [lindex $boundary_worst($check,$parity) 0]} {
        set boundary_worst($check,$parity) [list $slack "[get_full_name $tile] $direction, $endpoint"]
      }
      report_checks -through $pins -path_delay $side -format full_clock_expanded >> $boundary_paths
    }
  }
}
close $boundary
foreach check {setup hold} {
  foreach parity {even odd} {
    if {[info exists boundary_none($check,$parity)] || ![info exists boundary_worst($check,$parity)]} {
      record FAIL boundary_${check}_$parity none ps ">= 0" "a tile of the $parity lanes has no timed path across its boundary"
      continue
    }
    lassign $boundary_worst($check,$parity) slack detail
    at_least boundary_${check}_$parity $slack ps 0 $detail
  }
}
step boundary

# Clock arrival at every register clock pin of core_clk and fab_clk, taken
# as the late arrival of the active edge less the source edge's time
proc active_edge {pin} {
  set cell [[$pin instance] liberty_cell]
  set port [[$pin liberty_port] name]
  set key "[$cell name]/$port"
  if {![info exists ::active_edges($key)]} {
    set edges {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] eq "Reg Clk to Q" && [[$arcs from] name] eq $port} {
        foreach arc [$arcs timing_arcs] {
          lappend edges [$arc from_edge_name]
        }
      }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] != 1} {
      stop clocks "$key has no single active clock edge ($edges)"
    }
    set ::active_edges($key) [lindex $edges 0]
  }
  return $::active_edges($key)
}

proc sink_latency {pin clock} {
  set edge [active_edge $pin]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]
      || $name ne [get_name $clock]} {
    stop clocks "no propagated arrival of [get_name $clock] at [get_full_name $pin]"
  }
  set source [expr {$mark eq "^" ? "rise" : "fall"}]
  return [sta::time_sta_ui [expr {[$path arrival] - [$clock time $source]}]]
}

proc sink_class {name} {
  if {[regexp {^g_lane\[(\d)\]\.u_tile/} $name -> lane]} {
    return "tile $lane"
  }
  if {[dict exists $::sram_clock_pins $name]} {
    return sram
  }
  return top
}

set sram_clock_pins [dict create]
foreach {label ram} $memories {
  dict set sram_clock_pins [get_full_name [$ram find_pin clk]] $label
}

# With ideal clocks every sink sits at the clock's ideal latency, which the
# SDC leaves at zero.
set propagated [[sta::find_clock core_clk] is_propagated]
set latency [dict create]
set register_clock [dict create]
set register_pin [dict create]
foreach clock_name {core_clk fab_clk} {
  set clock [sta::find_clock $clock_name]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register_clock $instance]} {
      stop clocks "$instance is clocked by both [dict get $register_clock $instance] and $clock_name"
    }
    dict set register_clock $instance $clock_name
    dict set register_pin $instance $name
    dict set latency $name [expr {$propagated ? [sink_latency $pin $clock] : 0.0}]
  }
}
set clock_note [expr {$propagated ? "propagated" : "ideal clocks, no clock tree"}]

set report [open [file join $out clock_latency.rpt] w]
puts $report "# core_clk sinks, late arrival of the active edge in ps ($clock_note)"
set sinks {}
dict for {instance clock_name} $register_clock {
  if {$clock_name eq "core_clk"} {
    set pin [dict get $register_pin $instance]
    lappend sinks [list [dict get $latency $pin] $pin [sink_class $pin]]
  }
}
set sinks [lsort -real -index 0 $sinks]
foreach sink $sinks {
  lassign $sink value pin class
  puts $report [format "%9.1f  %-8s %s" $value $class $pin]
}
close $report
set counts [dict create]
foreach sink $sinks {
  dict incr counts [lindex [lindex $sink 2] 0]
}
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
at_most clock_spread [expr {$latest - $earliest}] ps 100 \
  "[llength $sinks] sinks ([join [lmap {key value} $counts {list $value $key}] {, }]),\
  [format %.1f $earliest] at $earliest_pin to [format %.1f $latest] at $latest_pin, $clock_note"
step clocks

# Registers on port paths. The clock and the test controls are left out,
# and the scan ports too in the functional mode.
set skipped_ports {core_clk fab_clk scan_en scan_mode}
if {$signoff_mode eq "func"} {
  lappend skipped_ports scan_in* scan_out*
}

proc data_ports {pins} {
  set kept {}
  foreach pin $pins {
    set name [get_name $pin]
    set skip 0
    foreach pattern $::skipped_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $pin
    }
  }
  return $kept
}

proc port_registers {inputs outputs prefix} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -flat -only_cells]
  }
  set found {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[string equal -length [string length $prefix] $prefix $name] && [dict exists $::register_clock $name]} {
      dict set found $name [dict get $::register_clock $name]
    }
  }
  return $found
}

proc port_spread {label registers clock_name report} {
  set pins {}
  dict for {instance clock} $registers {
    if {$clock eq $clock_name} {
      lappend pins [dict get $::register_pin $instance]
    }
  }
  if {![llength $pins]} {
    return {}
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $::latency $pin]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set offset [expr {[dict get $::latency $pin] - $mean}]
    puts $report [format "%-18s %-8s %9.1f %8.1f  %s" $label $clock_name [dict get $::latency $pin] $offset $pin]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  return [list [expr {abs($worst)}] [llength $pins] $mean $worst_pin]
}

set report [open [file join $out port_flops.rpt] w]
puts $report "# registers on port paths: latency and offset from their mean in ps ($clock_note)"
set tile_worst ""
foreach {lane tile} $tiles {
  set inputs [data_ports [get_pins -of_objects $tile -filter "direction == input"]]
  set outputs [data_ports [get_pins -of_objects $tile -filter "direction == output"]]
  set registers [port_registers $inputs $outputs "[get_full_name $tile]/"]
  set spread [port_spread [get_full_name $tile] $registers core_clk $report]
  if {![llength $spread]} {
    stop port_flops "no registers found on the port paths of [get_full_name $tile]"
  }
  lassign $spread offset count mean pin
  puts "port flops [get_full_name $tile]: $count, mean [format %.1f $mean] ps, worst offset [format %.1f $offset] ps"
  if {$tile_worst eq "" || $offset > [lindex $tile_worst 0]} {
    set tile_worst [list $offset "$count flops of [get_full_name $tile], mean [format %.1f $mean] ps, worst $pin"]
  }
}
at_most port_spread_tile [lindex $tile_worst 0] ps 25 "[lindex $tile_worst 1], $clock_note"

set registers [port_registers [data_ports [all_inputs]] [data_ports [all_outputs]] ""]
foreach clock_name {core_clk fab_clk} {
  set spread [port_spread top $registers $clock_name $report]
  if {![llength $spread]} {
    stop port_flops "no $clock_name registers found on the top's port paths"
  }
  lassign $spread offset count mean pin
  at_most port_spread_top_$clock_name $offset ps 25 \
    "$count flops across the hierarchy, mean [format %.1f $mean] ps, worst $pin, $clock_note"
}
close $report
step port_flops

# Each SRAM's clock against the registers that drive its inputs: the
# offset is the register's latency less the SRAM's, which must lie in 0 to 20 ps.
set report [open [file join $out sram_clock.rpt] w]
puts $report "# SRAM clock pin against the registers that drive its inputs, in ps ($clock_note)"
puts $report [format "%-22s %9s %8s %9s %9s  %-7s %s" sram clock drivers "min off" "max off" verdict "earliest and latest driver"]
set order_worst ""
set window_worst ""
foreach {label ram} $memories {
  set clock_pin [get_full_name [$ram find_pin clk]]
  set inputs {}
  foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  set ram_clock [dict get $latency $clock_pin]
  set offsets {}
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {$name eq [get_full_name $ram] || ![dict exists $register_clock $name]} continue
    if {[dict get $register_clock $name] ne "core_clk"} {
      stop sram_clock "$name on fab_clk drives $label"
    }
    lappend offsets [list [expr {[dict get $latency [dict get $register_pin $name]] - $ram_clock}] $name]
  }
  if {![llength $offsets]} {
    stop sram_clock "no registers drive the inputs of $label"
  }
  set offsets [lsort -real -index 0 $offsets]
  lassign [lindex $offsets 0] low low_name
  lassign [lindex $offsets end] high high_name
  set verdict [expr {$low >= 0 && $high <= 20 ? "PASS" : "FAIL"}]
  puts $report [format "%-22s %9.1f %8d %9.1f %9.1f  %-7s %s, %s" $label $ram_clock [llength $offsets] $low $high \
    $verdict $low_name $high_name]
  if {$order_worst eq "" || $low < [lindex $order_worst 0]} {
    set order_worst [list $low "$label, driver $low_name"]
  }
  if {$window_worst eq "" || $high > [lindex $window_worst 0]} {
    set window_worst [list $high "$label, driver $high_name"]
  }
}
close $report
at_least sram_clock_no_later [lindex $order_worst 0] ps 0 "[lindex $order_worst 1], $clock_note"
at_most sram_clock_window [lindex $window_worst 0] ps 20 "[lindex $window_worst 1], $clock_note"
step sram_clock

puts "memory [expr {[sta::memory_usage] / 1000000}] MB"
puts $figures "END [expr {([clock milliseconds] - $started) / 1000}] s"
close $figures
exit $failed
