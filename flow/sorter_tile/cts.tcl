# TT is loaded for the clock-pin slew limit.
set corner_names {SS FF TT}
source flow/sorter_tile/setup.tcl
open_stage 3_place

# GATE PLACEMENT
# Each register gate goes to the centre of the registers on its output, so that its own branch is short.
# The region's gate drives the region's gates, not registers, and stays at the region's border. Spare gates
# are fixed in their clusters. The tree builder may still move a gate towards its branches. Holding the
# gates in place made the tree about 55 ps deeper and took about 800 more hold buffers.
set block [ord::get_db_block]
set moved_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getPlacementStatus] eq "FIRM"} continue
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

# Skew is bounded, or the builder spends it on the list outputs and takes the list registers past the
# port-register window.
set tree_skew_limit 25
clock_tree_synthesis -root_buf $gate_root_buffer -buf_list $clock_buffers -max_skew $tree_skew_limit

# The buffer on the clk port drives the whole free-running trunk, so it gets the clock's root size back.
set root_buffers [lmap iterm [[$block findNet clk] getITerms] { if {![$iterm isInputSignal]} continue; $iterm getInst }]
if {[llength $root_buffers] != 1} { error "clk drives [llength $root_buffers] cells, not one root buffer" }
[lindex $root_buffers 0] swapMaster [[ord::get_db] findMaster $clock_root_buffer]
set_propagated_clock [all_clocks]

# CANDIDATE INPUT GATES
# cand_strobe reaches these gates 660 ps into the cycle, so each gate drives its registers directly, without
# the tree behind it that would put its clock pin ahead of theirs. The tree builder gives every gate a root,
# so that branch is taken out again, and the gate is sized up for the registers. ICGx5 has the clock-pin
# capacitance of ICGx1.
set leaf_gate ICGx5_ASAP7_75t_R
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} continue
        lappend found $inst
        set found [concat $found [branch_buffers [[$inst findITerm Y] getNet]]]
    }
    return $found
}

proc register_arrivals {} {
    set by_name {}
    dict for {pin value} [clock_arrivals clk SS] { dict set by_name [string map {\\ ""} [get_full_name $pin]] $value }
    return $by_name
}

proc mean_arrival {arrivals registers} {
    set sum 0.0
    foreach name $registers { set sum [expr {$sum + [dict get $arrivals "$name/CLK"]}] }
    expr {$sum / [llength $registers]}
}

set input_gates [lmap inst [$block getInsts] {
    if {![string match g_input* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]
set gate_registers {}
set removed 0
foreach gate $input_gates {
    set net [[$gate findITerm GCLK] getNet]
    set buffers [branch_buffers $net]
    foreach buffer $buffers {
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            $iterm disconnect
            $iterm connect $net
        }
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    set registers [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        string map {\\ ""} [[$iterm getInst] getName]
    }]
    if {![llength $registers]} { error "[$gate getName] drives no registers" }
    dict set gate_registers [$gate getName] $registers
    $gate swapMaster [[ord::get_db] findMaster $leaf_gate]
}
puts "candidate input gates: [llength $input_gates] sized to $leaf_gate, $removed buffers behind them removed"

# Without their branches the registers would see the clock early and leave the port-register window. Each
# gate's clock pin gets buffers in front of it until its registers are within 8 ps of the mean arrival.
set delays 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set added 0
    foreach gate $input_gates {
        set early [expr {$mean - [mean_arrival $arrivals [dict get $gate_registers [$gate getName]]]}]
        if {$early < 8} continue
        set base "[string map {/u_cell ""} [$gate getName]]/clock_delay_$round"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_root_buffer] $base]
        set delayed [odb::dbNet_create $block "${base}_clk"]
        set clock_pin [$gate findITerm CLK]
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $delayed
        $clock_pin disconnect
        $clock_pin connect $delayed
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    incr delays $added
    if {$added == 0} break
}
puts "candidate input gates: $delays buffers in front of their clock pins"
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
# Slew and fanout are repaired again, with a margin, because scan_en now reaches the gates' test enables
# through logic that synthesis buffered, and that net came out of routing at the slew limit.
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin 20
repair_test_enable_slew scan_en $test_tree_slew_margin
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
