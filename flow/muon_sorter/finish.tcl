source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Fill of every threshold, since a filler must match the implant of the cells beside it.
set fill_cells {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_cells
global_connect
check_placement

# HAND-OFF FILES
set final_dir [file join $build final]
file mkdir $final_dir
save_stage 6_final
write_def [file join $final_dir muon_sorter.def]
write_verilog [file join $final_dir muon_sorter.v]

# TIMING AFTER ROUTE
read_extracted_parasitics [file join $final_dir muon_sorter.spef]
# The port budgets' reference register is picked again on the extracted parasitics, as in the ECO stage.
read_functional_constraints [file join $final_dir muon_sorter.spef]
report_stage 6_final
report_corner_slacks 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_final_electrical.rpt]

# CLOCK AND DROP AFTER ROUTE
set tile_clock_pins [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile$index /clk}]
report_chip_clock $tile_clock_pins [file join $report_dir 6_final_clock.rpt]
report_static_drop 6_final

# OTHER MODES
# The constraints take their mode from SIGNOFF_MODE when they are read, and the parasitics are read again
# after them, so that the output loads are annotated.
foreach mode {railoff shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef [file join $final_dir muon_sorter.spef]
  report_corner_slacks "6_final $mode"
}
