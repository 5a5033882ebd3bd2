# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
# The AXI clock is the core clock divided by 2 outside the block, with rising edges aligned at the pins,
# so every path between the two clocks is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Synthesis sees scan_en and test_mode free, and layout scan_en, so shift paths get their hold repair.
# A sign-off mode holds them at their functional values.
set signoff_mode [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$signoff_mode} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates and reset synchronizers work as in the core.
    set_case_analysis 0 [get_ports test_mode]
} elseif {[info exists ::layout_flow] && $::layout_flow} {
    # Layout holds test_mode too, since both sign-off modes hold it and none times a path from
    # it. Left free, its path to the root clock gates' enables, which the tree clocks about
    # 320 ps ahead of the registers, was the worst path of the layout (run 6).
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so the macros get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# NORTH: RENAME ALLOCATION, BRANCH PATH AND FLUSH
set north_inputs [get_ports {alloc_* br_* flush_*}]
set_input_delay {*}$core_outside -max 415 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

# SOUTH: PROBE REQUEST
set_output_delay {*}$core_outside -max 375 [get_ports {probe_req_valid* probe_req_addr* probe_req_lqid*}]
set_output_delay {*}$core_outside -min 0 [get_ports {probe_req_valid* probe_req_addr* probe_req_lqid*}]
set_input_delay {*}$core_outside -max 375 [get_ports probe_req_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports probe_req_ready*]

# SOUTH: PROBE DATA
set_input_delay {*}$core_outside -max 375 [get_ports probe_rsp_*]
set_input_delay {*}$core_outside -min 0 [get_ports probe_rsp_*]

# SOUTH: AGU ADDRESS
set_input_delay {*}$core_outside -max 330 [get_ports agu_*]
set_input_delay {*}$core_outside -min 0 [get_ports agu_*]

# SOUTH: HIT AND DATA
set_output_delay {*}$core_outside -max 375 [get_ports fwd_*]
set_output_delay {*}$core_outside -min 0 [get_ports fwd_*]

# SOUTH: TRAINING
set_input_delay {*}$core_outside -max 375 [get_ports train_*]
set_input_delay {*}$core_outside -min 0 [get_ports train_*]

# WEST: AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 750 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 750 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# WEST: SCAN
# The specification gives the scan ports no functional budget. An eighth of the cycle outside
# lets the scan enable tree close at the core clock while the flow sees it free, and gives the
# shift paths their hold repair.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max 100 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous at the pins and pass through two-flop synchronizers, so only a bound
# on their wire and buffer delay applies: one period of their own clock, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
