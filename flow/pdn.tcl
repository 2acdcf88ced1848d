# ==========================================================================
# pdn.tcl  Power grid from the cell rails to the M8/M9 mesh
# ==========================================================================
# Sourced as PDN_TCL; ORFS runs pdngen after it. The block's supply pins are
# the M9 straps. Via cut pitches on M6-M7 and M8-M9 keep the cuts at the
# spacing of the kit's DRC deck, which is wider than the LEF's.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Mesh, sized for 3% static drop with feeds on M9 50 um apart. Most of
# the drop lies in the straps next to each feed point, so each rail has a
# strap every 5.4 um. At 10.8 um both rails read 2.9 to 3.2% with twelve
# feeds each.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Macro grid
# ==========================================================================
# The memories' supply pins are M4 bars across the macro; M5 straps over
# each macro join them to the core grid's M6 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x64 \
    -orient {R0 MY MX R180} -halo {0.2 0.2 0.2 0.2}

add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
