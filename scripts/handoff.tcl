source flow/$::env(FLOW_BLOCK)/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set ::clock_tree_built 1
read_db $db_dir/6_final.odb

# NETLIST WITH SUPPLIES
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/${block_name}_supplies.v
}

# RESOLVED CONSTRAINTS
# The parasitics go in before the constraints, as in sign-off, so that the port budgets pick their reference
# register from the routed clock arrivals.
read_spef $build_dir/final/$block_name.spef
set ::SIGNOFF_MODE $mode
read_constraints $sdc_file
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff_dir/${block_name}_$mode.sdc
