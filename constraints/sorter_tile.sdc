# MODE
if {![info exists ::SIGNOFF_MODE]} {
    set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set timing_mode $::SIGNOFF_MODE
if {$timing_mode ni {func railoff shift}} {
    error "sorter_tile.sdc: SIGNOFF_MODE is $timing_mode, not func, railoff or shift"
}

# CLOCK
set clk_period [dict get {func 924 railoff 924 shift 10000} $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan enable is constant in each mode: 1 while shifting, 0 in capture and functional timing.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
# The rail-off mode holds the clamps set, so paths out of u_disp end at constant clamp outputs.
set_case_analysis [expr {$timing_mode eq "railoff"}] [get_ports scan_disp_off]
# The spare clock gates have their enables tied low, so outside shift their flops would be unclocked and
# the chain paths through them untimed. Case analysis opens the gates, so the spare flops are timed in
# every mode as a later change that ties an enable high will use them. The spares exist only after the
# floorplan, so the synthesized netlist has none.
set spare_enables [get_pins -quiet {spare_*_icg0/ENA u_disp/spare_*_icg0/ENA}]
if {[llength $spare_enables]} {
    set_case_analysis 1 $spare_enables
}

# LOADS AND DRIVERS
set_load 5 [all_outputs]

# Timing views are written with SDC_SKIP_DRIVING_CELLS set, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::SDC_SKIP_DRIVING_CELLS]} {
    set ::SDC_SKIP_DRIVING_CELLS [expr {[info exists ::env(SDC_SKIP_DRIVING_CELLS)] ? $::env(SDC_SKIP_DRIVING_CELLS) : 0}]
}
if {!$::SDC_SKIP_DRIVING_CELLS} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# candidates
set candidate_ports [get_ports {cand_valid* cand_data*}]
set_input_delay {*}$outside -max 460 $candidate_ports
set_input_delay {*}$outside -min 0 $candidate_ports

# strobe, which includes the spine tree to all eight tiles
set_input_delay {*}$outside -max 660 [get_ports cand_strobe]
set_input_delay {*}$outside -min 0 [get_ports cand_strobe]

# edge exchange and control
set control_inputs [get_ports {edge_in_valid* edge_in_data* edge_kill_in* par_* ctl_disp_off ctl_disp_rst rst}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 10 $control_inputs

set link_outputs [get_ports {edge_out_valid* edge_out_data* edge_kill_out* list_*}]
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min -40 $link_outputs

# scan
# The SI pins of the scan flops are timed in every mode, so the scan ports take the control budgets
# and the chains close at the functional clock too.
set scan_inputs [get_ports {scan_en scan_disp_off scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 10 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min -40 $scan_outputs
