# TT is loaded for the clock-pin slew limit.
set corner_names {SS FF TT}
source flow/sorter_tile/setup.tcl
set ::clock_tree_built 1
open_stage 5_eco
set_propagated_clock [all_clocks]
set final_dir $build_dir/final
set block [ord::get_db_block]
name_region_cells

# HAND-OFF FILES
write_def $final_dir/$block_name.def
write_verilog $final_dir/$block_name.v
write_verilog -include_pwr_gnd $final_dir/${block_name}_supplies.v

# EXTRACTED TIMING
read_extracted_parasitics $final_dir/$block_name.spef
report_stage 6_final
set slacks [report_corner_slacks 6_final]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
check_clock_limits clk $report_dir/6_final_clock.rpt

# CELLS, THRESHOLDS AND UTILIZATION
set counts {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set region_cells 0
set region_cell_area 0.0
set region_group [region_group]
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} { dict incr counts $tag }
    if {[$inst getGroup] eq $region_group} {
        incr region_cells
        set region_cell_area [expr {$region_cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]]}]
lassign [region_box] x0 y0 x1 y1
set region_area [expr {[dbu [expr {$x1 - $x0}]] * [dbu [expr {$y1 - $y0}]]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set region_utilization [expr {100.0 * $region_cell_area / $region_area}]
set lines [list \
    [format "cells %d (LVT %d, RVT %d, SLVT %d), SLVT %.1f%% against a limit of %d%%" \
        $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_share $slvt_limit] \
    [format "cell area %.1f um2 in a core of %.1f x %.1f um, utilization %.1f%%" \
        $cell_area [dbu [$core dx]] [dbu [$core dy]] $utilization] \
    [format "region %s: %d cells, %.1f um2 in %.1f x %.1f um at (%.1f, %.1f), utilization %.1f%%" \
        $region_name $region_cells $region_cell_area [dbu [expr {$x1 - $x0}]] [dbu [expr {$y1 - $y0}]] \
        [dbu $x0] [dbu $y0] $region_utilization]]
set channel [open $report_dir/6_final_cells.rpt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

if {$slvt_share > $slvt_limit} { error [format "SLVT share %.1f%% is over %d%%" $slvt_share $slvt_limit] }
save_stage 6_final
