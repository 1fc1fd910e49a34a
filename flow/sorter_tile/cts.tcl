# TT is loaded for the clock-pin slew limit.
set corner_names {SS FF TT}
source flow/sorter_tile/setup.tcl
open_stage 3_place

# GATE PLACEMENT
# Each register gate goes to the centre of the registers on its output, so that its own branch is short.
# The region's gate drives the region's gates, not registers, and stays at the region's border.
set block [ord::get_db_block]
set moved_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set x 0
    set y 0
    set registers 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![string match SDFH* [[$load getMaster] getName]]} {
            set registers 0
            break
        }
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr registers
    }
    if {$registers == 0} continue
    set master [$gate getMaster]
    $gate setLocation [expr {$x / $registers - [$master getWidth] / 2}] [expr {$y / $registers - [$master getHeight] / 2}]
    incr moved_gates
}
puts "clock gates: $moved_gates placed at the centre of their registers"
detailed_placement

# CLOCK TREE
# The root buffer is also the first cell behind every gate, so it is the small clock buffer. A BUFx16f there
# gave each of the 139 register gates a root as strong as the clock's own.
set gate_root_buffer BUFx4_ASAP7_75t_SL
# M5 has under half the resistance that the estimate takes for clock wires by default.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $gate_root_buffer -buf_list $clock_buffers

# The buffer on the clk port drives the whole free-running trunk, so it gets the clock's root size back.
set root_buffers [lmap iterm [[$block findNet clk] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
if {[llength $root_buffers] != 1} { error "clk drives [llength $root_buffers] cells, not one root buffer" }
[lindex $root_buffers 0] swapMaster [[ord::get_db] findMaster $clock_root_buffer]
set_propagated_clock [all_clocks]
join_region_group
global_connect
connect_region_supply
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_region_group
global_connect
connect_region_supply
detailed_placement
check_placement

# FIGURES
estimate_parasitics -placement
check_clock_limits clk $report_dir/4_cts_clock.rpt
report_clock_skew >> $report_dir/4_cts_clock.rpt
report_stage 4_cts

save_stage 4_cts
