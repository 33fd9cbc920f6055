# ----------------------------------------------------------------------------
# pdn.tcl    Partition supply grid, M1 to M5
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/acl_part/grid.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the M5 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The code memories' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
