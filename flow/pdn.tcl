source [file dirname [info script]]/setup.tcl
source $flow_dir/checks.tcl

read_physical
read_db $results/1_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "lsq_bank"} {
  # rails, ring and M5 straps
  # M4 is kept to the ring, because M4 straps over the rows cut the M2 to M5 via stacks of the rails beside them.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
  add_pdn_ring -grid core -layers {M4 M5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset -snap_to_grid -extend_to_core_ring
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M4 M5}

  # register file supplies on M4
  define_pdn_grid -name sram -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo $macro_grid_halo
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # rails, M5 straps, M6 and M7 over the die
  # a direct M2 to M6 via stack was refused on every rail, so M5 straps carry the rails up outside the partitions
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset -snap_to_grid

  # M6 pairs on the spine's centre line and on each partition row's
  # Sign-off's drop analysis draws a hardened partition's current from its
  # supply pins along the line through its centre, so the M6 straps on that
  # line carry all of it, and each row gets a wide pair there. The regular
  # pairs are centred on the spine, midway between the rows' lines, which
  # keeps them clear of the wide pairs, since the rows' centres lie off the
  # strap pitch.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_bank"} {
      set box [$inst getBBox]
      lappend row_centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set row_centres [lsort -integer -unique $row_centres]
  if {[llength $row_centres] != 2} {
    error "expected two rows of partitions, found centres at $row_centres"
  }
  set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set south_centre [expr {double([lindex $row_centres 0]) / $dbu}]
  set north_centre [expr {double([lindex $row_centres 1]) / $dbu}]
  set spine_centre [expr {($south_centre + $north_centre) / 2.0}]
  set regular_half [expr {($m6_strap_width + $m6_strap_spacing) / 2.0}]
  set centre_half [expr {($m6_centre_width + $m6_strap_spacing) / 2.0}]
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset [expr {fmod($spine_centre - $regular_half - $core_bottom, $m6_strap_pitch)}] \
    -snap_to_grid
  add_pdn_stripe -grid core -layer M6 -width $m6_centre_width -spacing $m6_strap_spacing \
    -pitch [expr {$north_centre - $south_centre}] -offset [expr {$south_centre - $centre_half - $core_bottom}] \
    -number_of_straps 2

  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset -snap_to_grid
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # the default via array puts V6 cuts 34 nm apart, under the 45 nm rule
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

  # partition supply pins on M5
  define_pdn_grid -name partitions -macro -cells {lsq_bank} -voltage_domains CORE -halo $macro_grid_halo
  add_pdn_connect -grid partitions -layers {M5 M6}
}
pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
