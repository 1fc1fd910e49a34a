source flow/sorter_tile/setup.tcl
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_dir $build_dir/eco
file mkdir $eco_dir

# EXTRACTED TIMING AFTER ROUTING
read_extracted_parasitics $eco_dir/5_route.spef
report_stage 5_eco_before
set before [report_corner_slacks 5_eco_before]

# CELLS AND PLACES BEFORE REPAIR
# Nets whose cells are added, resized or moved lose their wires below, so that only they are routed again.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[physical_only $inst]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
remove_fillers
set old_places [cell_places]

# REPAIR ON EXTRACTED PARASITICS
# Hold is repaired at FF with the tile's margin. Setup is repaired first, so that hold buffers are not
# sized against a path that setup repair would change again.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_enable_slew scan_en $test_tree_slew_margin
join_region_group
global_connect
connect_region_supply
detailed_placement
check_placement

set touched {}
dict for {name place} [cell_places] {
    if {[dict exists $old_places $name] && [dict get $old_places $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set rerouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength [dict keys $touched]] nets touched by the repair, $rerouted wires removed"
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGES
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $report_dir/5_eco_drc.rpt
set channel [open $report_dir/5_eco_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by the detailed router"
check_antennas -report_file $report_dir/5_eco_antennas.rpt

# FILL
set fill_cells {}
foreach tag $threshold_tags {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$tag }
}
filler_placement $fill_cells
global_connect
connect_region_supply
check_placement
foreach net {VDD VSS VDD_DISP} { check_power_grid -net $net }

# EXTRACTED TIMING AFTER REPAIR
read_extracted_parasitics $eco_dir/5_eco.spef
report_stage 5_eco
set after [report_corner_slacks 5_eco]
set misses {}
dict for {corner pair} $after {
    lassign $pair setup hold
    if {$setup < 0} { lappend misses [format "setup %.1f ps at %s" $setup $corner] }
    if {$hold < 0} { lappend misses [format "hold %.1f ps at %s" $hold $corner] }
}
if {$violations > 0} { lappend misses "$violations routing violations" }

# A failed repair is kept under another name, so that make never takes it for a finished stage.
if {[llength $misses]} {
    write_db $db_dir/5_eco_failed.odb
    error "eco: timing or routing still fails after repair: [join $misses {; }]"
}
save_stage 5_eco
