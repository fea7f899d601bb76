# ============================================================================
# top_pdn.tcl : power grid from M1 rails to M9 feeds
# ============================================================================

source flow/top_open.tcl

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

# M9 carries the feed points, so the grid's pins are its M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the straps that serve the top's own cells
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps over the whole die, M7 landing on the slices' M6 pins. The M7
# width matches the widest V6 bar cut, which must span the strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.72  -pitch 8.64 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing above M6: V6 wants 45 nm
# between bars and V8 wider steps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Block and macro grids
# ----------------------------------------------------------------------------

# The slices' supply pins are M6 straps under the top's M7
define_pdn_grid -name slices -macro -cells trg_slice -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# The record macros' supply pins are M4 bars under the top's M5 straps
define_pdn_grid -name records -macro -cells fakeram_256x64 -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid records -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT)
