# ============================================================================
# power_grid.tcl -- bloom_bank supply rails, straps and pins
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/bloom_bank/settings.tcl

load_checkpoint 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row boundary, M5 straps over everything, macros
# included. The straps are the partition's supply pins: the top reaches them
# from M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# ----------------------------------------------------------------------------
# SRAM connections
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 stripes under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

check_supplies floorplan
save_checkpoint 3_power_grid
