source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments

# PORT BUFFERS
# The test inputs are constants of every timing mode, and both the port buffers and the repair below leave
# a constant net alone. They switch in the tests, so their case values are lifted until the repair is done.
unset_case_analysis [get_ports {scan_en scan_disp_off}]
# The smallest usable buffer is an SLVT hold cell, which would put 6,300 cells on the SLVT share.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# KEEP-OUT AT THE TILE PINS
# Every list and edge wire leaves its tile on M5 and turns along the spine in the first rows outside the tile.
# Cells in those rows took the tracks of the turns, so the placer keeps a 2.7 um band in front of each tile's
# spine edge free. The band is soft, because the taps at the tile edges lie in it.
set pin_band [setting PIN_BAND 2.7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sorter_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - [um $pin_band]}] [$box xMax] [$box yMin]]
  } else {
    set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [um $pin_band]}]]
  }
  $band setSoft
}

# MERGE UNIT SPREAD
# The merge unit, most of the spine's cells, was packed to 55-65% and overflowed its horizontal tracks. A lower
# density for the whole spine pushed cells into the rows at the tile pins, so the merge cells are padded instead.
set merge_padding [setting MERGE_PADDING 2]
set merge_cells [get_cells -quiet u_merge_unit/*]
if {[llength $merge_cells] == 0} {
  error "no cells under u_merge_unit"
}
set_placement_padding -instances $merge_cells -left $merge_padding -right $merge_padding
puts "place: [llength $merge_cells] merge unit cells padded by $merge_padding sites each side"

# GLOBAL PLACEMENT
# A first placement only orders the scan chains.
set place_density [setting PLACE_DENSITY 0.55]
set place_seed [setting PLACE_SEED 1]
global_placement -density $place_density -skip_io -random_seed $place_seed

# SCAN CHAINS
# The top's own clk flops form twelve chains on scan_in and scan_out bits 96 to 107, the cfg_clk flops one.
# The spare flops of the cfg_clk clusters hang on their own gate and join the cfg_clk chain by name.
set enable_net [input_port_net scan_en]
set cfg_clock_net [[$block findBTerm cfg_clk] getNet]
set clk_flops {}
set cfg_flops {}
foreach inst [scan_flops .] {
  if {[[$inst findITerm CLK] getNet] eq $cfg_clock_net || [regexp {^spare_c\d{3}_} [$inst getName]]} {
    lappend cfg_flops $inst
  } else {
    lappend clk_flops $inst
  }
}
set lengths {}
set chain 96
foreach flops [spare_last [scan_order $clk_flops 12 [um 0.27]]] {
  set last [scan_stitch_chain $flops [input_port_net "scan_in\[$chain\]"] $enable_net {sync.*\[0\]|first_stage}]
  drive_scan_output "scan_out\[$chain\]" $last $enable_net
  lappend lengths "scan_out\[$chain\]" [llength $flops]
  incr chain
}
set last [scan_stitch_chain [lindex [spare_last [scan_order $cfg_flops 1 [um 0.27]]] 0] [input_port_net scan_in_cfg] $enable_net {sync.*\[0\]|first_stage}]
drive_scan_output scan_out_cfg $last $enable_net
lappend lengths scan_out_cfg [llength $cfg_flops]
write_chain_report $report_dir/scan_chains.rpt $lengths
foreach {name length} $lengths {
  puts "scan: chain $name has $length flops"
}

# The RTL left the top's own scan ports unconnected or tied, so they get their port buffers only now.
set scan_ports [list scan_in_cfg scan_out_cfg]
for {set chain 96} {$chain < 108} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach port $scan_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] -buffer_name [string map {[ _ ] ""} $port]_buffer
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name [string map {[ _ ] ""} $port]_buffer
  }
}
global_connect
spare_hold

# scan_en reaches every flop, so a fanout limit gives it a buffer tree in repair_design.
set_max_fanout 24 [current_design]
# The pins are fixed by the floorplan. Leaving ports free here (-skip_io) would also switch off the timing and
# routability aims of this pass.
global_placement -density $place_density -timing_driven -routability_driven -incremental -random_seed $place_seed

# REPAIR
estimate_parasitics -placement
repair_design
read_sdc $sdc_file
detailed_placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
spare_summary
spare_reach_report [file join $report_dir 3_place_spares.rpt]

# TIMING AT PLACEMENT
estimate_parasitics -placement
set timing_report [file join $report_dir 3_place_timing.rpt]
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# FIRST STATIC DROP
report_static_drop 3_place

save_stage 3_place
