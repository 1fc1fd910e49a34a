source [file join [file dirname [info script]] setup.tcl]
set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# SDC WITHOUT TEST CONSTANTS
# The test inputs are left free, so that the view holds the scan arcs (scan_en into every chain, the
# chains' last flops to scan_out) beside the functional ones, and the chip's modes set them by their own
# case analysis. The driving cells are skipped too, because the one on the clock port would be counted
# into every arc of the view.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set view_sdc $view_dir/muon_sorter_$corner.sdc
set channel [open $view_sdc w]
foreach line $lines {
  if {![string match *set_case_analysis* $line]} { puts $channel $line }
}
close $channel

set ::SDC_SKIP_DRIVING_CELLS 1
set ::clock_tree_built 1
read_db $db_dir/6_final.odb
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# One set of extraction rules serves every corner.
read_spef $build_dir/final/muon_sorter.spef
write_timing_model -library_name muon_sorter_$corner -cell_name muon_sorter $view_dir/muon_sorter_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 0 $view_dir/muon_sorter.lef
}
