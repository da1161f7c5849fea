# mrt_top constraints, times in ps and loads in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set flow [expr {[info exists ::env(MRT_FLOW)] && $::env(MRT_FLOW) eq "1"}]

# core_clk
set core_period [expr {$mode eq "shift" ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set core_setup_uncertainty 30
set core_hold_uncertainty 8
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $core_hold_uncertainty [get_clocks core_clk]

# fab_clk
set fab_period [expr {$mode eq "shift" ? 10000 : 2500}]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Test mode pins
if {$flow} {
  # The flow leaves scan_en and scan_mode free so that hold on the shift
  # paths is repaired along with the functional paths.
} elseif {$mode eq "shift"} {
  # Shift mode: every scan flop takes SI, every clock gate is open and the
  # core reset synchronizer is bypassed.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Functional mode: scan is off and the core reset goes through its synchronizer.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the usual derate.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams
set_timing_derate -late 1.10 -cell_check $srams

# Drivers and loads
proc mrt_ports {direction patterns} {
  get_ports -quiet -filter "direction == $direction" $patterns
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [mrt_ports output {ctx_* res_* smp_* scan_*}]
set_load 10 [mrt_ports output ahb_*]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Decoder lanes, north edge
set_input_delay {*}$core_arrival -max 555 [mrt_ports input {ctx_* res_*}]
set_input_delay {*}$core_arrival -min 0 [mrt_ports input {ctx_* res_*}]
set_output_delay {*}$core_arrival -max 555 [mrt_ports output {ctx_* res_*}]
set_output_delay {*}$core_arrival -min 0 [mrt_ports output {ctx_* res_*}]

# Inverse-transform lanes, south edge
set_input_delay {*}$core_arrival -max 445 [mrt_ports input smp_*]
set_input_delay {*}$core_arrival -min 0 [mrt_ports input smp_*]
set_output_delay {*}$core_arrival -max 445 [mrt_ports output smp_*]
set_output_delay {*}$core_arrival -min 0 [mrt_ports output smp_*]

# AHB-Lite, west edge
set_input_delay {*}$fab_arrival -max 1250 [mrt_ports input ahb_*]
set_input_delay {*}$fab_arrival -min 0 [mrt_ports input ahb_*]
set_output_delay {*}$fab_arrival -max 1250 [mrt_ports output ahb_*]
set_output_delay {*}$fab_arrival -min 0 [mrt_ports output ahb_*]

# Fabric reset. It forces HREADYOUT high as it asserts, so its path runs on
# to the AHB outputs, and the reset controller must deliver it early.
set_input_delay {*}$fab_arrival -max 500 [get_ports fab_rst_n]
set_input_delay {*}$fab_arrival -min 0 [get_ports fab_rst_n]

# Scan ports, a quarter of the period in every mode. The last chain holds
# the fabric-side flops and shifts on fab_clk.
set scan_delay [expr {round(0.25 * $core_period)}]
set fab_chain 52
set fab_scan_in [get_ports "scan_in\[$fab_chain\]"]
set fab_scan_out [get_ports "scan_out\[$fab_chain\]"]
set core_chains {}
for {set chain 0} {$chain < $fab_chain} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_input_delay {*}$core_arrival -max $scan_delay $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_delay $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set fab_scan_delay [expr {round(0.25 * $fab_period)}]
set_input_delay {*}$fab_arrival -max $fab_scan_delay $fab_scan_in
set_input_delay {*}$fab_arrival -min 0 $fab_scan_in
set_output_delay {*}$fab_arrival -max $fab_scan_delay $fab_scan_out
set_output_delay {*}$fab_arrival -min 0 $fab_scan_out

# Setup on the scan ports in mode func. The scan ports serve mode shift
# only. In mode func scan_en is held at 0, so no scan flop selects SI and a
# scan input reaches nothing but SI pins, and a scan output follows the last
# flop of its chain, which the SoC does not capture (interface, scan ports).
# Their setup is timed in mode shift, at 10 ns, and their hold checks stay
# in every mode. The bench fails any functional run in which scan_en rises.
# The flow, where scan_en is free, leaves the same setup checks out: in mode
# shift these paths have 10 ns, against about 0.9 ns of wire and repeaters
# between the west edge and the farthest lane in run "top 6".
if {$flow || $mode eq "func"} {
  set_false_path -setup -from [concat $core_scan_in $fab_scan_in]
  set_false_path -setup -to [concat $core_scan_out $fab_scan_out]
}
if {$flow} {
  # Hold margin on every path that a tile captures, in the flow only. The
  # tile's timing views leave out its on-chip variation derate, since
  # write_timing_model does not apply set_timing_derate: the tile's fast
  # view holds res_data[29] for 100.4 ps after core_clk, where the tile's
  # own timing with the derate of 0.95 and 1.05 needs 111.2 ps (run tile 7).
  # Flat timing of run top 10 read hold at the tiles' inputs about 21 ps
  # worse than sign-off on the views. The flow therefore repairs hold at
  # the tiles with 12 ps more uncertainty than sign-off's 8. An uncertainty
  # on a pin replaces the clock's there for both checks, so the setup value
  # is given again: with the hold value alone, runs "top 11" to "top 13"
  # timed setup into the tiles with none, 30 ps short of sign-off
  # (smp_ready[6] into lane 6: -2.2 ps in the flow, -32.2 ps at sign-off).
  set_clock_uncertainty -setup $core_setup_uncertainty [get_pins {g_lane[*].u_tile/core_clk}]
  set_clock_uncertainty -hold [expr {$core_hold_uncertainty + 12}] [get_pins {g_lane[*].u_tile/core_clk}]

  set_input_delay {*}$core_arrival -max 200 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_mode}]

  # Flow only: the test controls are constants in every sign-off mode, so
  # their own setup at the functional clock is not closed. Their hold
  # checks stay, together with every path through SI.
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# Core reset. core_rst_n asserts asynchronously at the synchronizer and is
# released through it, so it has no clock of its own. Its paths are bounded
# to one core period and carry no hold check. With scan_mode high it also
# reaches the lane outputs through the bypass, a test path that is timed at
# the shift period, so the flow, where scan_mode is free, bounds it there too.
set reset_bound [expr {$flow ? 10000 : $core_period}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock crossings. The AHB request and acknowledge cross through two-flop
# synchronizers, and the address, data and response words are held stable by
# the four-phase handshake until the far side has sampled them. Each crossing
# is bounded to one core period, which is shorter than the two synchronizer
# cycles that pass before the held words are used, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
