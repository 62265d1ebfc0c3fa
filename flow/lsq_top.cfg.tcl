set design lsq_top

# libraries
set vt_flavors {L R SL}
set macro_masters {lsq_bank}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# floorplan, revision a derived from revision b
set partition_count 8
set aspect 2.2
set cut_fraction 0.1
set cut_step 8.64
set width_step 1.728
set core_margin 2.16
set spine_height 11.88
set channel_width 11.664
set north_strip_min 12.0
set west_share 0.6
set west_column_min 20.0
set east_column_min 12.0
# cells that revision b holds in the west column below the spine: the APB
# unit's registers, clock gates, reset synchronizers and revision ties
# The fence is lifted before the clock tree is built, because in place it
# pulled the tree's root buffers out of the column.
set apb_unit_patterns {u_apb.* u_csr.* u_apb_reset_sync.* u_core_reset_apb_sync.*}
# and the registers that revision b holds in the north strip
set north_strip_patterns {u_resolver.viol_tag* u_resolver.viol_valid*}
set macro_halo_x 1.08
set macro_halo_y 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# the revision byte's tie cells, one of each value a bit, kept for a change of metal
set kept_cells {u_apb.u_revision.g_bit*.u_high 8 u_apb.u_revision.g_bit*.u_low 8}

# pins: side pins on M4 and M6 in turn, north and south pins on M5 and M7
set side_pin_layers {M4 M6}
set end_pin_layers {M5 M7}
set pin_end_margin 4.32
set clock_port core_clk
set west_groups {
  {sti1_*} {sti0_*} {stv1_*} {stv0_*}
  {ldv2_*} {ldv1_*} {ldv0_*}
  {ldi2_*} {ldi1_*} {ldi0_*}
}
set east_groups {
  {fwd2_*} {fwd1_*} {fwd0_*}
}
set north_groups {
  {rob_head* rob_flush_valid rob_flush_tag*}
  {rob_ret0_* rob_ret1_*}
  {core_rst_n}
  {rob_ret2_* rob_ret3_*}
  {viol_valid viol_tag*}
}
set south_groups {
  {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  {test_mode scan_en scan_in* scan_out*}
}

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 2.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
# the pair on each partition row's centre line
set m6_centre_width 0.576
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 17.28
set m7_strap_offset 8.0
set m6_m7_cut_pitch 0.078
set supply_pin_layer M7
set macro_grid_halo 1.0

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan: the reset synchronizers keep their asynchronous reset and stay off the chains
set tie_low_master TIELOx1_ASAP7_75t_R
set scan_chain_groups {core_clk {64 65 66 67} apb_clk {68}}
set scan_band_height 4.32
set unscanned_pattern {u_*reset*sync.stage*}

# placement and repair
set sdc_mode merged
set place_density 0.6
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

# Revision b times a gate's inputs that share one net one at a time, as
# sign-off does. Timed as switching together, AO332 gates with two inputs on
# one net read up to 18 ps slower on paths from the partitions' pins.
# Revision a keeps the setting that its fixed layout was made with.
set inputs_on_one_net [expr {$revision eq "b" ? "apart" : "together"}]

# clock tree, on LVT buffers
set repair_corners {slow fast}
set macro_clock_pins {}
# delay cells before the partitions' clock pins, to balance their registers' mean with the top's
set block_clock_pins {lsq_bank clk}
set block_clock_delay_cell BUFx2_ASAP7_75t_R
set block_clock_delay_step 15
set block_clock_delay_limit 12
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 20
set cts_max_skew 20
set cts_max_slew 50
set hold_margin 2
set hold_buffer_percent 20
# No delay cells for hold: their weak output on a long wire to the verdict
# registers cost 150 ps of setup once the wires were routed.
set hold_delay_cells {}

# global route, over the partitions on M6 and M7 only
set min_clock_routing_layer M4
set routing_adjustment 0.25
set route_repair_rounds 3
# slews kept well under the limits, because slow edges on the long wires
# over the partitions cost more than the buffers that sharpen them
set repair_slew_margin 30
# detailed routing and the ECO rounds have gained 29 to 52 ps over this
# Revision b has the grade's outline and pins, where global routing reads the
# tree's insertion 50 to 70 ps later than the tree and detailed routing do,
# and its paths from the top's registers into the partitions take all of it.
set detail_route_least_slack [expr {$revision eq "b" ? -70 : -40}]
set mode_constant_ports {scan_en test_mode}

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
# With the port budgets timed as sign-off times them, this flow read no port
# path more than 4.1 ps, and no register path more than 0.5 ps, better than
# sign-off on either revision's release layout. The rest is the budgets'
# reference pin: the registers nearest the mean differ by up to 8 ps in their
# spread from early to late arrival, and the two timers need not pick the same.
# Revision b's base was laid out again in release 1.4 and reached the ECO
# with less slack, and a 5 ps margin left +16 ps at sign-off against the
# +20 ps that the release asks of each level. Revision a keeps the margin
# that its fixed layout was made with.
set eco_setup_margin [expr {$revision eq "b" ? 25 : 5}]
# SLVT share kept at the ECO, 1% under the specification's 35%, by swapping
# cells with this much setup slack back to RVT
set slvt_cap_percent 34
set slvt_swap_slack 60
# a hold buffer is taken off a path under the setup margin only with this much hold to spare
set hold_trim_spare 25
set eco_hold_margin 4
# the ECO's margins grow by the distance of this clock's reference pin from each corner's mean
set eco_reference_clock core_clk
# port registers more than the bound ahead of the mean get delay cells, each taken as 20 ps at SS
set port_register_ports {ldi* sti* rob_* ldv* stv* fwd* viol*}
set port_register_clock_pin CLK
set port_register_bound 30
set port_register_delay_cell BUFx2_ASAP7_75t_R
set port_register_cell_delay 20
# flops of a chain, from either end, that may take the place of a late end
set scan_end_candidates 40
