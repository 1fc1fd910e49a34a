# MODE
if {![info exists ::SIGNOFF_MODE]} {
    set ::SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
set timing_mode $::SIGNOFF_MODE
if {$timing_mode ni {func railoff shift}} {
    error "muon_sorter.sdc: SIGNOFF_MODE is $timing_mode, not func, railoff or shift"
}

# CLOCKS
set clk_period [dict get {func 924 railoff 924 shift 10000} $timing_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set cfg_clk_period [dict get {func 20000 railoff 20000 shift 10000} $timing_mode]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST MODE
# Scan enable is constant in each mode: 1 while shifting, 0 in capture and functional timing.
set_case_analysis [expr {$timing_mode eq "shift"}] [get_ports scan_en]
# The rail-off mode holds the clamps of every tile set, so paths out of each u_disp end at constant clamp outputs.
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
set_load 10 [all_outputs]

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
set register_side [at_mean_arrival cfg_clk]

# link receivers and serializers
set_input_delay {*}$outside -max 415 [get_ports {rx_strobe rx_valid* rx_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rx_strobe rx_valid* rx_data*}]

set_output_delay {*}$outside -max 460 [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_side -max 6000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs

set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_side -max 6000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# scan
# The SI pins of the scan flops are timed in every mode, so the core scan ports get 300 ps
# and the chains close at the functional clock too.
set scan_inputs [get_ports {scan_en scan_disp_off scan_in scan_in[*] scan_in_disp*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out scan_out[*] scan_out_disp*}]
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set_input_delay {*}$register_side -max 6000 [get_ports scan_in_cfg]
set_input_delay {*}$register_side -min 0 [get_ports scan_in_cfg]
set_output_delay {*}$register_side -max 6000 [get_ports scan_out_cfg]
set_output_delay {*}$register_side -min 0 [get_ports scan_out_cfg]

# ASYNCHRONOUS RESETS
# rst_n and cfg_rst_n reach only the first stage of their two-flop synchronizers, so they carry no
# input delay and one core period bounds the wire to that stage. Hold is meaningless on an asynchronous input.
set_max_delay 924 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# REGISTER PORT CROSSING
# The request is synchronized into clk, and the bus registers are stable for a cfg_clk period before the
# core reads them, so the crossing needs a bound on its skew rather than a capture edge.
set_max_delay 924 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge is synchronized into cfg_clk, and the read-data holding register is stable for a
# cfg_clk period before cfg_rdata loads it. It changes only with the core acknowledge, at a serve or when the
# synchronized request falls, and the cfg_clk side lowers the request only after the load, or at the edge
# at which its own copy of cfg_rst_n clears cfg_ack and stops further loads. The clk copy of cfg_rst_n
# leaves both registers alone.
set_max_delay 924 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
