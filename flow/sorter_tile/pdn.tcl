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
# M5 pairs every 2.7 um, half the M6 pitch: the M1 and M2 rails (about 28 ohm/um together) carry a cell's current
# to the nearest M5 strap, so a row of clock buffers midway between straps 5.4 um apart dropped 0.418% on VDD
# and 0.439% on VSS at the peak window (sign-off, first layout with the displaced chains' AND gates); with the
# pairs 2.7 um apart the same placement reads 0.15% and 0.16% on sign-off's drop script (cell powers of that run).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset $m5_offset
# The region's west border lies midway between two 5.4 um M5 pitches, on the VDD strap of a 2.7 um pair,
# which the region's supply cut removes beside the region. The always-on rows' east end, where the region's
# clock gate and the roots of its trees sit, gets a VDD and VSS pair 0.5 um inside it: without the VSS strap
# the drop there was 0.408% at the peak window, and the VDD strap alone, as a second command on M5, was not
# drawn by the grid builder, so both come from one command. On the border itself the strap met no rail, since
# the rows stop short of it on both sides.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width -number_of_straps 1 \
    -offset [expr {$region_x0 - $region_row_gap - 0.5 - 0.192 - $core_margin}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
