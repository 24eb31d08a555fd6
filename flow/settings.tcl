# STAP flow settings

# Kit and run
set build_dir $::env(BUILD_DIR)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set slow_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend slow_libs $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

set modes {func shift mbist}
set main_sdc constraints/stap_flow.sdc

# Floorplan: outline
set aspect_ratio 1.5
set target_utilization 0.52
set macro_halo 10.0
set keepout_share 0.25
set keepout_row_margin 7.56
set scan_flop sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1

# Die steps of 3 by 2 um are the smallest in whole microns that keep the
# ratio at exactly 1.5 and the keep-out, a quarter of the height, on a 0.5 um
# grid. One step moves the starting utilization by about 0.2 points, where
# the earlier 12 by 8 um steps moved it by 0.8.
set die_step_x 3.0
set die_step_y 2.0

# Core margins on the site and track grids keep the edge rails inside the die
set core_margin_x 1.92
set core_margin_y 1.68

# The outline is fixed at the derivation of release 1.5's netlist,
# synthesized at 6.25 ns (52%, 1.5 to 1): die 2,373 x 1,582 um, keep-out
# 395.5 um square. The floorplan stage still derives the outline of the
# current netlist, but only prints it beside the starting utilization in the
# fixed one.
set die_width 2373.0
set die_height 1582.0
set keepout_side 395.5

# Floorplan: regions. Channels are sized from the registers of the units that
# sit in them, scaled by the design's ratio of all cell area to register area.
set region_density 0.60
set least_channel 40.0
set edge_margin 20.0
set weight_channel_units {u_sample_in. u_tap_line. gen_lane u_bf_align. u_bf_schedule. u_weight_store.}
set snapshot_channel_units {u_snapshot.}
set code_channel_units {u_code_ram.}
set covariance_channel_units {u_cov_pair}

# Floorplan: tracks on the cells' own grid, layers and pins
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1
set pin_layer_south Metal2
set pin_layer_west Metal3

# Power grid
set rail_width 0.44
set strap_width_top 6.0
set straps_between_taps 5
set macro_strap_width 3.0
set macro_strap_pitch 18.0
set macro_strap_offset 14.0
set supply_taps {{0.10 0.25} {0.50 0.25} {0.90 0.25} {0.30 0.75} {0.70 0.75}}

# Placement
set place_density 0.62
set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
}

# Scan
set core_chains 7
set scan_enable_port scan_en
set scan_band 20.0

# Corners
set fast_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_libs $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set typical_libs [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend typical_libs $kit_ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
set rc_rules $platform_dir/IHP_rcx_patterns.rules

# Spares: a group every 200 um leaves no point further than 141 um from one.
# Cells that a macro or the keep-out puts further away get a group of their own.
set spare_cells {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
  sg13g2_mux2_1 sg13g2_buf_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1
}
set spare_pitch 200.0
set spare_reach 150.0
set spare_reach_margin 15.0
set tie_fanout 8

# Clock tree: the kit's fanout limit of 8 holds on clock nets too. The
# buffer distance is left to the tree builder, because a set one of 150 um
# made core_clk's tree 32 levels deep, with 4.3 ns of latency.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.10
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Designed skew at the RAMs: each RAM's clock pins lead the mean arrival at
# its read capture registers by this much at the slow corner, within the
# tolerance, from a buffer of their own on a tree net within reach (um). The
# delay is the first estimate of that buffer with its wire.
set macro_clock_lead 0.50
set macro_clock_tolerance 0.06
set macro_clock_reach 600.0
set macro_clock_buffer sg13g2_buf_8
set macro_clock_buffer_delay 0.18

# Ports
set port_buffer sg13g2_buf_4

# Repair margins in ns, and in percent of the slew and load limits. Sign-off
# reads the slow corner's wires with 12% more capacitance than the
# extraction here, so limits keep half in hand: at 20%, release 1.5's
# register read multiplexer kept a nand4 driving 63 fF at 1.14 ns of slew
# across the die, which sign-off's wires made 1.27 ns, and the routed layout
# met +0.094 ns in the flow and missed by 0.065 ns in sign-off. Setup repair
# aims 0.15 ns above the 0.02 ns of the hold repair: the frozen layout met
# +0.381 ns in the flow and +0.232 ns in sign-off. The RAMs' hold times rise
# with clock slew, so their clock pins get 0.1 ns of hold uncertainty beyond
# the 0.05 ns of the registers.
set design_margin 50
set setup_margin 0.17
set hold_margin 0.02
set sram_hold_uncertainty 0.15

# Decap
set decap_share 0.045
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# Routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed repair: the ECO stage runs at most this many rounds
set eco_rounds 3
set eco_setup_margin 0.03
