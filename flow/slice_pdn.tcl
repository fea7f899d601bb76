# ============================================================================
# slice_pdn.tcl : power grid of the slice
# ============================================================================

source flow/open.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 along the rows, straps on M5 and M6. The M6 straps are
# the slice's supply pins, on which the top's M7 grid lands.
#
# The M5 straps stand at half the M6 pitch. At the full pitch the rows that
# end at a macro's halo ran up to 4.9 um from their last via stack, and the
# register file east of them took its current through one M5 strap, which
# together gave 0.77% of static drop against 0.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The histogram macros have their rails on M4. The M5 straps of the core
# grid cross them and take vias down to those rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
check_macros

write_db $::env(OUT)
