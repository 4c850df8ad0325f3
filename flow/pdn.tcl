# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre VDD straps on multiples of the mesh pitch in die coordinates and
# VSS half a pitch later, under the bump pads
proc mesh_offset { origin pitch } {
  set offset [expr { fmod(-$origin, $pitch) }]
  if { $offset < 0 } {
    set offset [expr { $offset + $pitch }]
  }
  return [format %.3f $offset]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_y [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set mesh_pitch $::env(TRIGLAV_MESH_PITCH)
set mesh_width $::env(TRIGLAV_MESH_WIDTH)
set mesh_spacing [expr { $mesh_pitch / 2.0 - $mesh_width }]

# Rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 2.500
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $core_y $mesh_pitch]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $core_x $mesh_pitch]

# Connect the layers; M7 alone joins M6 to the mesh
# Default via arrays break the deck's cut spacing on V6 and V8, so those get a cut pitch.
# The rails overlap along every row, where the default array puts a V1 cut at
# every site: 6.1 million cuts, which ran the detailed router out of memory
# (runs record "Detailed routing runs out of memory"). One cut every 0.54 um
# (ten contacted poly pitches) joins the rails at under a tenth of that.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross each SRAM with M5 straps down to its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
