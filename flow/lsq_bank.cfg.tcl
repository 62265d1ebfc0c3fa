set design lsq_bank

# libraries
set vt_flavors {L R SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# floorplan
set start_utilization 0.52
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
