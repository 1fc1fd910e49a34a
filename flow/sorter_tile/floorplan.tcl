source flow/sorter_tile/setup.tcl

read_verilog $build_dir/synth/$block_name.v
link_design $block_name
read_constraints $sdc_file
restrict_cells
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA WITH SCAN
# Each flop will become its scan twin, so the core is sized from the twins' area.
proc master_area {master} { expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]} }
proc scan_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
    }
    master_area $master
}
set cell_area 0.0
set region_area 0.0
foreach inst [$block getInsts] {
    set area [scan_area $inst]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $region_instances [$inst getName]]} { set region_area [expr {$region_area + $area}] }
}

# DIE AND CORE
set site NULL
foreach lib [$db getLibs] { if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] } }
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]

# The spares count among the cells. Their number follows the grid over the core and the region, so the size
# is worked out again until the cluster count stays the same.
set spare_plan [spare_plan $spare_plan]
set spare_area 0.0
set spare_clusters -1
while 1 {
    set core_height [expr {sqrt(($cell_area + $spare_area) / $utilization / $aspect_ratio)}]
    set core_rows [expr {2 * round($core_height / $row_height / 2)}]
    set core_height [expr {$core_rows * $row_height}]
    set core_sites [expr {round(($cell_area + $spare_area) / $utilization / $core_height / $site_width)}]
    set core_width [expr {$core_sites * $site_width}]
    set region_estimate [expr {$region_width_share * $core_width}]
    set region_spares [expr {[tcl::mathop::* {*}[spare_grid_size $region_estimate \
        [expr {$region_area / $utilization / $region_estimate}] $spare_pitch]] * [spare_cluster_area $spare_plan r]}]
    set clusters [expr {[tcl::mathop::* {*}[spare_grid_size $core_width $core_height $spare_pitch]]}]
    if {$clusters == $spare_clusters} break
    set spare_clusters $clusters
    set spare_area [expr {$clusters * [spare_cluster_area $spare_plan a] + $region_spares}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2 with scan and %.1f um2 of spares, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $spare_area $core_width $core_height $die_width $die_height [expr {100 * ($cell_area + $spare_area) / ($core_width * $core_height)}]]

# DISPLACED REGION
# Its west border lies midway between M5 straps and its north and south borders on VSS rails away from
# M6 straps, so the supply cut leaves no slivers.
set strap_pitch 5.4
set m5_offset 0.3
set m6_offset 0.513
set m6_width 0.288
set region_width [expr {$region_width_share * $core_width}]
set region_x0 [expr {$core_margin + $core_width - $region_width}]
set strap [expr {round(($region_x0 - $core_margin - $m5_offset) / $strap_pitch - 0.5)}]
set region_x0 [expr {$core_margin + $m5_offset + ($strap + 0.5) * $strap_pitch}]
set region_x0 [expr {$core_margin + round(($region_x0 - $core_margin) / $site_width) * $site_width}]
set region_x1 [expr {$core_margin + $core_width}]
set region_width [expr {$region_x1 - $region_x0}]
set region_spares 0.0
set region_rows 0
while 1 {
    set rows [expr {($region_area + $region_spares) / $utilization / $region_width / $row_height + $region_margin_rows}]
    set rows [expr {2 * int(ceil($rows / 2.0))}]
    if {$rows == $region_rows} break
    set region_rows $rows
    set region_spares [expr {[tcl::mathop::* {*}[spare_grid_size $region_width [expr {$region_rows * $row_height}] $spare_pitch]] \
        * [spare_cluster_area $spare_plan r]}]
}
proc near_m6_strap {y} {
    set offset [expr {fmod($y - $::core_margin - $::m6_offset + 1000 * $::strap_pitch, $::strap_pitch)}]
    expr {$offset < $::m6_width + 0.3 || $offset > $::strap_pitch - 0.3}
}
set region_row0 $region_rows_below
while {[near_m6_strap [expr {$core_margin + $region_row0 * $row_height}]] \
       || [near_m6_strap [expr {$core_margin + ($region_row0 + $region_rows) * $row_height}]]} {
    incr region_rows 2
}
set region_y0 [expr {$core_margin + $region_row0 * $row_height}]
set region_y1 [expr {$region_y0 + $region_rows * $row_height}]
if {$region_y1 > $core_margin + $core_height} { error [format "u_disp (%.1f um2) needs more rows than the core has" $region_area] }

set region [odb::dbRegion_create $block $region_name]
odb::dbBox_create $region [um $region_x0] [um $region_y0] [um $region_x1] [um $region_y1]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region $region_name]
foreach inst [$block getInsts] {
    if {[regexp $region_instances [$inst getName]]} { $group addInst $inst }
}
puts [format "region: %d cells, %.1f um2, box %.3f %.3f %.3f %.3f um, %.0f%% of the core width and %.0f%% of its height, %.1f%% full" \
    [llength [$group getInsts]] $region_area $region_x0 $region_y0 $region_x1 $region_y1 \
    [expr {100 * $region_width / $core_width}] [expr {100 * ($region_y1 - $region_y0) / $core_height}] \
    [expr {100 * $region_area / ($region_width * ($region_y1 - $region_y0))}]]

# ROWS SPLIT ON THE REGION BORDER
# Cells of the two supplies must never abut, since their M1 rails would short.
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [dbu [lindex $origin 1]]
    if {$y < $region_y0 - 0.001 || $y >= $region_y1 - 0.001} continue
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [dbu [lindex $origin 0]]
    set west_sites [expr {round(($region_x0 - $region_row_gap - $x0) / $site_width)}]
    set east_x [expr {$region_x0 + $region_row_gap}]
    set east_sites [expr {round(($region_x1 - $east_x) / $site_width)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_aon $site [um $x0] [um $y] $orient HORIZONTAL $west_sites [$site getWidth]
    odb::dbRow_create $block ${name}_disp $site [um $east_x] [um $y] $orient HORIZONTAL $east_sites [$site getWidth]
}

# TAPS AND END CAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN FLOPS
scan_swap_flops

# SPARES
# The always-on grid covers the core, and a point that falls in the region moves out past its border. The
# region has a grid of its own, clocked behind the region's gate.
set clock_net [input_port_net clk]
set enable_net [input_port_net scan_en]
set region_gate [lindex [lmap inst [$block getInsts] {
    if {![string match u_disp_clock_gate/* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}] 0]
if {$region_gate eq ""} { error "no clock gate of u_disp" }
set region_clock_net [[$region_gate findITerm GCLK] getNet]
spare_sites_init {}
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set region_box [list $region_x0 $region_y0 $region_x1 $region_y1]
set index 0
foreach point [spare_grid {*}$core_box $spare_pitch] {
    lassign [spare_point_outside $point $region_box $core_box 1.5] x y
    spare_cluster $spare_plan a $index "" $x $y $clock_net $enable_net spare_outside_row ""
    incr index
}
set index 0
foreach point [spare_grid {*}$region_box $spare_pitch] {
    lassign $point x y
    spare_cluster $spare_plan r $index $region_prefix $x $y $region_clock_net $enable_net spare_region_row $group
    incr index
}
spare_summary

# PINS
# Candidates enter from the north, S0 to S2 west to east, each over its own input registers. The edge
# exchange sits at the south centre with the clock, reset and strobe, and the list port, parameters,
# power control and scan spread along the rest of the south edge.
set die_x1 $die_width
proc edge_range {edge from to} {
    set x0 [expr {$::core_margin + $from * $::core_width}]
    set x1 [expr {$::core_margin + $to * $::core_width}]
    list -region $edge:[format %.3f $x0]-[format %.3f $x1]
}
proc port_bits {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} continue
        set name
    }]
}
for {set candidate 0} {$candidate < 9} {incr candidate} {
    set names [list "cand_valid\[$candidate\]"]
    for {set bit 0} {$bit < 72} {incr bit} { lappend names "cand_data\[[expr {72 * $candidate + $bit}]\]" }
    set_io_pin_constraint -pin_names $names {*}[edge_range top [expr {$candidate / 9.0}] [expr {($candidate + 1) / 9.0}]]
}
# The clock, reset and strobe pins sit on M5 tracks at the centre, so every tile has its clock pin in the
# same place.
set m5_pitch 0.048
set m5_track_offset 0.012
set pin_length 0.084
proc m5_track {x} { expr {$::m5_track_offset + round(($x - $::m5_track_offset) / $::m5_pitch) * $::m5_pitch} }
set centre [m5_track [expr {$die_width / 2}]]
foreach {name shift} {clk 0 rst -10 cand_strobe 10} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$centre + $shift * $m5_pitch}] [expr {$pin_length / 2}]] \
        -pin_size [list 0.024 $pin_length]
}
# EDGE EXCHANGE PINS
# Each edge_out bit sits one slot west of the matching edge_in bit, and each edge_kill_out bit one slot west
# of edge_kill_in. Every link then spans exactly one tile pitch in both rows, the mirrored one included, and
# no link passes over a neighbour's edge pins. The two halves lie either side of the clock pins.
set edge_pairs {}
foreach {out in} {edge_out_valid edge_in_valid edge_out_data edge_in_data edge_kill_out edge_kill_in} {
    foreach out_name [port_bits "$out\\\[*"] in_name [port_bits "$in\\\[*"] { lappend edge_pairs $out_name $in_name }
}
set edge_slot [expr {$pin_spacing_tracks * $m5_pitch}]
set half [expr {[llength $edge_pairs] / 4 * 2}]
set west_start [expr {$centre - 12 * $m5_pitch - ($half - 1) * $edge_slot}]
set east_start [expr {$centre + 12 * $m5_pitch}]
set slot 0
foreach name $edge_pairs {
    if {$slot < $half} {
        set x [expr {$west_start + $slot * $edge_slot}]
    } else {
        set x [expr {$east_start + ($slot - $half) * $edge_slot}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
    incr slot
}

# OTHER SOUTH PINS
set_io_pin_constraint -pin_names [port_bits list_*] {*}[edge_range bottom 0.01 0.24]
set_io_pin_constraint -pin_names [concat [port_bits par_*] [port_bits ctl_*]] {*}[edge_range bottom 0.76 0.87]
set_io_pin_constraint -pin_names [port_bits scan_*] {*}[edge_range bottom 0.88 0.99]
place_pins -hor_layers M4 -ver_layers [lsort -unique [concat $north_layers $south_layers]] \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks -exclude left:* -exclude right:*

set_routing_layers -signal $signal_layers -clock $clock_layers

# POWER GRID
source flow/sorter_tile/pdn.tcl
split_region_supply [list [um $region_x0] [um $region_y0] [um $die_width] [um $region_y1]] [um $region_supply_gap]
supply_pins {VDD VSS VDD_DISP} M6
connect_region_supply
foreach net {VDD VSS VDD_DISP} { check_power_grid -net $net }

save_stage 2_floorplan
