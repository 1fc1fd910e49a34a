# GLOBAL CONNECTIONS
# Region cells are moved to VDD_DISP afterwards by connect_region_supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# GRID
# One grid over the whole core; split_region_supply then hands the region's share of VDD to VDD_DISP.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
# The region's west border lies midway between two M5 straps, so the cells along it are the farthest from
# one, and the region's clock gate and the roots of its trees sit there. VSS gets one more strap 0.5 um
# inside the always-on rows' east end: without it the drop there was 0.408% at the peak window. On the
# border itself the strap met no rail, since the rows stop short of it on both sides.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $core_width -number_of_straps 1 \
    -offset [expr {$region_x0 - $region_row_gap - 0.5 - $core_margin}] -nets VSS
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
