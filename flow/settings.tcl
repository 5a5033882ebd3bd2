set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set site asap7sc7p5t

# FLOORPLAN
set core_utilization 0.62
set core_aspect 1.6                  ;# width over height
set core_margin 2.16                 ;# 40 sites and 8 rows
set core_frozen {288.576 180.36}     ;# um, the core of the frozen outline (release 1.0 netlist at 62%)

# MACROS
set macro_halo 2.0
set pin_channel 10.0
set group_gap 4.0                    ;# least space between macro groups: two halos
set column_gap 20.0                  ;# routing gap between the two APT 4-7 pairs
set stack_gap 0.48                   ;# between stacked macros: M4 spacing from wide metal
set buffer_level_gap 10.0            ;# routing gap between the two levels of value-buffer pairs

# PINS
set pin_layers_horizontal {M4 M6}    ;# west and east edges
set pin_layers_vertical {M5 M7}      ;# north and south edges

# TAPS AND GRID
set tap_distance 25
set m7_strap_pitch 10.8              ;# a tenth of M7 for supply
set top_strap_width 2.0              ;# M8 and M9, the layers' widest
set top_strap_spacing 1.0            ;# M8 and M9 spacing of wires 1 um and wider
set top_strap_pitch 6.0
set bump_pitch 30.0                  ;# bump lattice, VDD and VSS alternating
set bump_pad 16.0

# PLACEMENT
set place_density 0.65

# SCAN
set scan_chains 16                   ;# one for axi_clk, the rest balanced over clk
set scan_group_flops 32              ;# a clock net of this many flops or fewer keeps its flops together in a chain (0: off)

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L   ;# for a macro clock pin without a gate of its own
set macro_gate_clock_buffer BUFx4_ASAP7_75t_L   ;# in front of each macro gate's clock pin
set macro_gate_pattern {(^|\.)u_(read_|write_)?gate\.u_cell$}   ;# gating cells of lap_macro_gate
set clock_max_skew 30                ;# ps
set clock_sink_cluster 32            ;# sinks at most under one leaf buffer of the tree
set clock_delay_stage 22             ;# ps, one delay buffer at SS
set clock_balance_rounds 4
set clock_balance_tolerance 12       ;# ps
set clock_gate_slew 30               ;# ps at SS on the placement estimate, leaf gate pins
set clock_spread_share 0.05          ;# of the clk period, each side of the clk registers' mean arrival
set clock_insertion_limit_SS 475     ;# ps, mean arrival at the clk registers
set clock_insertion_limit_TT 350     ;# ps
set clock_insertion_limit_FF 280     ;# ps
set clock_slew_limit_SS 65           ;# ps at register, macro and clock gate clock pins
set clock_slew_limit_TT 55           ;# ps
set clock_slew_limit_FF 50           ;# ps
set leaf_gate_slew 60                ;# ps at SS, routed; a leaf gate over it moves to a nearer net (55 moved 228 gates in run 21)
set leaf_gate_tap_distance 10        ;# um from the leaf gate to that net's driver
set leaf_gate_reach 20               ;# um, where no driver stands within the distance above
set hold_margin 10                   ;# ps, the tree stage's hold repair on the placement's estimate
set global_route_hold_margin 6       ;# ps, the hold repair on global routes
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}   ;# delay cells for hold repair

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25          ;# share of each layer's tracks kept back in global routing
set antenna_margin 10                ;# percent

# REPAIR ON THE ROUTED DESIGN
set routed_hold_margin 5             ;# ps, for the difference between the flow's extraction and sign-off's
set routed_setup_margin 3            ;# ps, sign-off read 4.6 ps more setup than the flow on run 18
set routed_repair_rounds 5           ;# run 8 ended its third round 2.6 ps short
set routed_hold_floor 4.0            ;# ps of extracted hold under which the last fixes add a buffer; sign-off read 1.3 ps less hold than the flow on run 18
set vt_swap_setup_margin 3.0         ;# ps of setup at SS that an SLVT cell swapped to LVT leaves its paths
set eco_hold_floor 2.0               ;# ps of extracted hold under which the late change's layout is repaired
set hold_fix_setup 25.0              ;# ps of setup that such a buffer needs at its register
set hold_fix_buffer BUFx2_ASAP7_75t_R
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# each threshold's own implant
