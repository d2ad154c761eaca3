# Constraints of the port tile smx_tile

# mode
# Sign-off names the mode. The flow reads this file as it is and gets functional clocks with scan_en free, so that
# every shift path gets hold repair. The timing views are written with SMX_SDC_MODE set to views.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SMX_SDC_MODE)]} {
  set sdc_mode $::env(SMX_SDC_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift bist flow views}} {
  error "unknown mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# case analysis
if {$sdc_mode in {func bist}} {
  # The tester holds scan_en low outside scan shift. Scan paths are timed in shift, and in the flow.
  set_case_analysis 0 [get_ports scan_en]
}
if {$sdc_mode eq "bist"} {
  # The DSP ports are idle during the at-speed memory test, so only the BIST engine requests banks.
  set_case_analysis 0 [get_ports dsp_req_valid*]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# asynchronous resets
# rst_n and ring_rst_n reach only the first stages of the reset synchronisers. We bound them to one core period so
# that every synchroniser of the level sees the edge in the same cycle or the next, and drop hold, which a
# synchroniser does not need.
# Each reset also gets a zero input delay on its own clock, so that the synchroniser's first stage counts as a
# constrained endpoint. The maximum delay below still sets the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk to ring_clk
# The clocks are asynchronous. Every register path between them ends at a two-flop synchroniser or at a register
# that a synchronised request enables while the held word is stable. We bound these paths to one core period, which
# keeps the held word ahead of its request, and drop hold. The bound is between registers, so that scan_en and the
# scan ports keep their own budgets.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $core_registers -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_registers

# drivers and loads
# Every input, the clocks too, is driven by a BUFx4, the mid-size buffer that the top's repair puts ahead of a block
# pin. Each output sees the wire to the top's first repeater, at most about 50 um at 0.17 fF/um, and one gate: 10 fF.
if {$sdc_mode eq "views"} {
  # The views leave the clock ports undriven, because write_timing_model would add the driver to every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# DSP port
# The top's 400 ps port budget plus its derated wire to the tile edge, 0.44 of the period.
set dsp_inputs [get_ports {dsp_req_valid dsp_req_op* dsp_req_addr* dsp_req_wdata*}]
set dsp_outputs [get_ports {dsp_req_ready dsp_rsp_valid dsp_rsp_data* dsp_stall}]
set_input_delay {*}$core_edge -max [expr {0.44 * $core_period}] $dsp_inputs
set_input_delay {*}$core_edge -min 0 $dsp_inputs
set_output_delay {*}$core_edge -max [expr {0.44 * $core_period}] $dsp_outputs
set_output_delay {*}$core_edge -min 0 $dsp_outputs

# crossbar port
# Each delay is the spine's derated part of the path plus half of the path's slack, rounded up to 10 ps and kept as
# a share of the period. With 970 ps after uncertainty:
#   R to G, out:                            431 + 492 / 2 = 677 -> 680
#   G to R (grant, busy), in:               236 + 524 / 2 = 498 -> 500
#   spine register to return register, in:  236 + 734 / 2 = 603 -> 610
#   SRAM to return register, in:            629 + 341 / 2 = 800
set_output_delay {*}$core_edge -max [expr {0.68 * $core_period}] [get_ports xbar_req_*]
set_output_delay {*}$core_edge -min 0 [get_ports xbar_req_*]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports {xbar_grant xbar_busy*}]
set_input_delay {*}$core_edge -max [expr {0.61 * $core_period}] [get_ports {xbar_rsp_valid xbar_rsp_sc_fail}]
set_input_delay {*}$core_edge -max [expr {0.80 * $core_period}] [get_ports xbar_rsp_data*]
set_input_delay {*}$core_edge -min 0 [get_ports {xbar_grant xbar_busy* xbar_rsp_*}]

# ring port
set_input_delay {*}$ring_edge -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# scan port
# Chains 0 to 3 shift on clk and chain 4 on ring_clk. Each scan pin gets half of its chain's period, the tester's
# 5 ns in shift. Outside shift the scan inputs reach only scan muxes that scan_en holds on D.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set ring_scan [get_ports {scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set ring_scan_out [get_ports {scan_out[4]}]
if {$sdc_mode in {flow views}} {
  # The flow runs clk at 1 ns, and a 1 ns launch into a 10 ns capture at a scan output has no useful relation, so
  # there the ring chain's pins are timed against clk as well.
  set ring_chain_edge $core_edge
  set ring_chain_budget [expr {0.5 * $core_period}]
} else {
  set ring_chain_edge $ring_edge
  set ring_chain_budget 5000
}
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan
set_input_delay {*}$core_edge -min 0 $core_scan
set_input_delay {*}$ring_chain_edge -max $ring_chain_budget $ring_scan
set_input_delay {*}$ring_chain_edge -min 0 $ring_scan
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$ring_chain_edge -max $ring_chain_budget $ring_scan_out
set_output_delay {*}$ring_chain_edge -min 0 $ring_scan_out

set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
if {$sdc_mode eq "shift"} {
  # scan_en reaches the scan muxes and clock gates of both domains, so in shift it is timed against both clocks.
  set_input_delay {*}$ring_edge -max 5000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  # scan_en changes only in shift, where clk runs at 10 ns. The flow runs clk at 1 ns, so scan_en gets ten cycles
  # for setup and keeps hold at the launch edge. With one cycle its tree had to reach every scan mux and clock gate
  # within about 200 ps at SS, which left no room for the delay that the hold check against ring_clk needs.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -end -from [get_ports scan_en]

  # Hold only. Shift times scan_en against ring_clk too, and func and shift time the ring chain's input on
  # ring_clk. The ring tree is about 130 ps shorter than the core tree at FF, so these are the binding hold checks,
  # and the flow's hold repair must see them. They have no maximum, because the flow's 1 ns clk has no useful
  # setup relation to a 10 ns ring_clk launch.
  set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_edge -min 0 -add_delay $ring_scan
}

# Once the chains are stitched, each scan_out is scan_en AND the chain's last flop, and scan_en rises a shift cycle
# before the tester first strobes a scan output. That path therefore gets two cycles, since the 5 ns budgets on both
# ends leave it nothing. Before stitching the scan outputs are tied low and have no such path. Hold counts in clk
# cycles, so that it stays at the launch edge for the flow's ring_clk check above.
set scan_out_sources [lmap pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] { get_full_name $pin }]
if {"scan_en" in $scan_out_sources} {
  set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_ports scan_out*]
  set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_ports scan_out*]
}
