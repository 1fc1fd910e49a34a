source flow/sorter_tile/setup.tcl
set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# SDC WITHOUT DRIVING CELLS OR TEST CONSTANTS
# The driving cell of the clock port would be counted into every arc of the view. The test inputs are left
# free, so that the view holds the scan arcs (scan_in to the first flop, the chains' last flops to scan_out)
# beside the functional ones, and each mode of the top sets them by its own case analysis.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set view_sdc $view_dir/${block_name}_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
    if {![string match *set_driving_cell* $line] && ![string match *set_case_analysis* $line]} { puts $channel $line }
}
close $channel

set ::SDC_SKIP_DRIVING_CELLS 1
set ::clock_tree_built 1
read_db $db_dir/6_final.odb
read_constraints $view_sdc
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so every corner reads the same parasitics.
read_spef $build_dir/final/$block_name.spef
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $view_dir/${block_name}_$corner.lib
# Shapes within a micron of the edge stay exact, so the top sees each pin and its free tracks; the
# inside is closed.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $view_dir/$block_name.lef
    # The abstract has no cut layers, so the top placed its vias 30 nm from the tile's own at the pins
    # (V4 spacing in the GDS). The tile's cuts near its edges are written in as obstructions, over the
    # whole band that the abstract leaves exact and open to the top's router (1.0 um) and a cut spacing
    # beyond it: with 0.3 um, a top V4 0.4 um inside the tile met a tile V4 0.36 um from the edge.
    puts [exec python3 flow/sorter_tile/abstract_pins.py $view_dir/$block_name.lef \
        --def $build_dir/final/$block_name.def --tech $platform_dir/lef/asap7_tech_1x_201209.lef --band 1.1]
}
