set design lsq_bank

# libraries
set vt_flavors {L R SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# floorplan
set start_utilization 0.52
# The outline is the specification's at RTL freeze, which the top's floorplan
# and the locked area goal are built on. Sized from the cells, the partition
# of the held-set RTL came out one width step wider, so it starts at 52.2%.
set die_outline {130.896 112.320}
set core_aspect 0.85
set width_step 0.432
set height_step 2.16
set core_margin_x 0.432
set core_margin_y 0.54

# macros: store tags and store data on the east edge, load tags on the west
set store_tag_pattern {u_store_tags*}
set store_data_pattern {u_store_data*}
set load_tag_pattern {u_load_tags*}
set macro_halo_x 2.16
set macro_halo_y 1.08
set macro_stack_gap 1.08
set hold_strip_width 5.0
set hold_strip_density 50
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# cells that the floorplan keeps, by name pattern and count
set kept_cells {}

# pins, west to east along the spine edge
set pin_layers {M5}
set pin_groups {
  {req_ld_valid* req_ld_addr* req_ld_tag* req_ld_mask*}
  {ldv_port* ldv_status* ldv_handle*}
  {rob_head* rob_flush_valid rob_flush_tag* rob_ret_valid* rob_ret_handle*}
  {rst_n bank_id* filter_disable scan_en scan_in* scan_out*}
  {viol_valid viol_tag* ev_filter_skip* ev_retire_ignored*}
  {stv_port* stv_status* stv_handle*}
  {req_st_valid* req_st_addr* req_st_tag* req_st_mask* req_st_data*}
  {fwd_port* fwd_bytes* fwd_data*}
}
set clock_port clk
set pin_end_margin 2.0

# power grid
set rail_width 0.018
set ring_width 0.12
set ring_spacing 0.072
set ring_offset 0.084
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 2.0
set supply_pin_layer M5
set macro_grid_halo 1.0

# routing
set min_routing_layer M2
set max_routing_layer M5

# scan
set tie_low_master TIELOx1_ASAP7_75t_R
set scan_chain_groups {core_clk {0 1 2 3 4 5 6 7}}
set scan_band_height 2.16
set unscanned_pattern {}

# placement and repair
set sdc_mode merged
set place_density 0.62
set cell_padding 1
set setup_margin 0

# spare cell groups
# The kit has no multiplexer cell, so AO22x1 serves as the group's two-input
# multiplexer, with one of the group's inverters on its select.
set spare_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  mux2 AO22x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_ties 2
# every standard cell within spare_reach um (x plus y) of each cell of a group,
# with the lattice's radius 4 um short of it for a group's own spread
set spare_reach 25
set spare_radius 21

# clock tree, on LVT buffers for a short insertion delay
set repair_corners {slow fast}
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set block_clock_pins {}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A gate's registers follow their logic, over a median of 55 by 35 um and
# 79 by 43 um for a store entry's 44, so clusters of 20 um left five a leaf.
set cts_cluster_size 32
set cts_cluster_diameter 60
set cts_max_skew 20
set cts_max_slew 50
# Flat timing reads hold inside each partition copy as the partition does
# alone, so the margin only covers the flow's reading against sign-off's
# (up to 0.7 ps optimistic) on top of the 2 ps that sign-off must keep.
set hold_margin 3
set hold_buffer_percent 20
# Hold repair may use the delay cells, which the *xp* pattern above bars,
# because the port paths need about 50 ps each at the fast corner.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# global route
set min_clock_routing_layer M4
set routing_adjustment 0.25
set route_repair_rounds 1
set repair_slew_margin 0
set detail_route_least_slack -30
set mode_constant_ports {scan_en}

# detailed route
# every row needs fill of its own threshold voltage
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set detail_route_iterations 64
set detail_route_seconds 3000

# ECO on the routed database, timed by sign-off's extraction of each corner
set signoff_corners {slow SS fast FF}
set port_buffer_cell BUFx3_ASAP7_75t_SL
set eco_setup_margin 0
# SLVT share kept at the ECO, 1% under the specification's 35%, by swapping
# cells with this much setup slack back to RVT
set slvt_cap_percent 34
set slvt_swap_slack 60
# a hold buffer is taken off a path under the setup margin only with this much hold to spare
set hold_trim_spare 25
set eco_hold_margin 3
set eco_reference_clock ""
set port_register_ports {}
