# Libraries and sign-off netlist of one level at one corner

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
file mkdir $work

proc stop {message} {
  puts "VIEWS ERROR: $message"
  exit 1
}

set inputs {VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC}
if {$level eq "mrt_top"} {
  lappend inputs VIEWS_TILE_LEF VIEWS_TILE_LIB
}
foreach name $inputs {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    stop "missing or empty $name: $::env($name)"
  }
}

# Cell libraries
suppress_message STA 1212
set platform [file join $::env(FLOW_HOME) platforms asap7]
set process [dict get {slow SS typical TT fast FF} $corner]
set patterns {}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend patterns asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*
  }
}
lappend patterns asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*
if {$level eq "mrt_top"} {
  lappend patterns fakeram_256x128.lib fakeram_256x64.lib
}

# The clock gates' clock arcs lose their when condition, as in sign-off's
# own copies of the libraries. With it, no clock edge passes a gate whose
# SE is held at 1, and mode shift would leave every gated register unclocked.
foreach pattern $patterns {
  set files [glob -nocomplain -directory [file join $platform lib NLDM] $pattern]
  if {[llength $files] != 1} {
    stop "$pattern matches [llength $files] files"
  }
  set library [lindex $files 0]
  if {[string match *_SEQ_* $library]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set removed [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {} text]
    if {!$removed} {
      stop "no clock gate condition found in $library"
    }
    set library [file join $work [file tail $library]]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $library
}

if {$level eq "mrt_top"} {
  read_liberty $::env(VIEWS_TILE_LIB)
}

# Physical views
set lef_patterns {asap7_tech_1x_*.lef asap7sc7p5t_28_L_1x_*.lef asap7sc7p5t_28_SL_1x_*.lef}
if {$level eq "mrt_top"} {
  lappend lef_patterns fakeram_256x128.lef fakeram_256x64.lef
}
foreach pattern $lef_patterns {
  set files [glob -nocomplain -directory [file join $platform lef] $pattern]
  if {[llength $files] != 1} {
    stop "$pattern matches [llength $files] files"
  }
  read_lef [lindex $files 0]
}
if {$level eq "mrt_top"} {
  read_lef $::env(VIEWS_TILE_LEF)
}

# Netlist
read_verilog $::env(VIEWS_NETLIST)
link_design $level

read_spef $::env(VIEWS_SPEF)
