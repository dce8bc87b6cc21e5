# ============================================================================
# pdn.tcl                       Power grid from the rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 and M7 also carry the clock trunks and the long buses, so their straps
# are narrow and far apart. M8 and M9 carry no signals and take the current.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset  0.300
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 10.80 -offset  1.016
add_pdn_stripe -grid core -layer M7 -width 0.160 -spacing 0.096 -pitch 10.80 -offset  2.016
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.80 -offset  2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.80 -offset  2.000

# V6 to V8 cuts are spread to the deck's spacing (45 nm for V6 and V7, 57 nm
# for V8), since pdngen's default arrays are denser.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width. The core's M5
# straps pass over them and drop onto every bar.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
    -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
