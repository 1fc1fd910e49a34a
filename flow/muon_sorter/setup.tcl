proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PATHS
set block_name muon_sorter
set build_dir $::env(FLOW_BUILD)
set build $build_dir
set sdc_file $::env(FLOW_SDC)
set db_dir $build_dir/db
set report_dir $build_dir/reports
set netlist [setting NETLIST $build_dir/synth/muon_sorter.v]
set tile_views [setting TILE_VIEWS build/sorter_tile/views]
file mkdir $db_dir $report_dir $build_dir/final

# SPARES
set spare_plan flow/muon_sorter/spares.tsv
set spare_pitch 36                   ;# um between clusters
set spare_spine_pitch 100            ;# um between repair buffer groups along the spine
set spare_reach 30                   ;# um from any logic cell to a cluster
set spare_edge_clearance 23          ;# um from a tile edge to the spine's spare rows

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# Inputs held constant in every mode, which the clock figures pass over when they look for port registers.
set test_constants {scan_en scan_disp_off}

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/common/spares.tcl
set platform $platform_dir

# TILE VIEWS
read_lef $tile_views/sorter_tile.lef
foreach corner $corner_names {
  read_liberty -corner $corner $tile_views/sorter_tile_$corner.lib
}

proc set_wire_values {} {
  # M5 carries the clock trunk, so clock wires are estimated on it rather than at the stock blend.
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Placement and global routing judge congestion on the same capacities. M2 carries the rails and the cells'
# pin access, so it gets less of the global router's capacity.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-M7 0.25
}

# FUNCTIONAL CONSTRAINTS ON THE STAGE'S PARASITICS
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
# read. open_stage reads it before any wire has parasitics, so once a stage has estimated or extracted them
# the SDC is read again, and the parasitics after it, so that the output loads are annotated. parasitics
# is -placement or -global_routing for an estimate, or a SPEF file.
proc read_functional_constraints {parasitics} {
  set ::SIGNOFF_MODE func
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  if {$parasitics in {-placement -global_routing}} {
    estimate_parasitics $parasitics
  } else {
    read_spef $parasitics
  }
}

proc read_stage {name} {
  open_stage $name
  set_wire_values
}

# TILE INSERTION
# The tile's view gives the latency from its clk pin to its flops as a table over the pin's slew.
proc tile_insertion {corner type slew} {
  set channel [open [file join $::tile_views sorter_tile_$corner.lib]]
  set text [read $channel]
  close $channel
  set template [string first {lu_table_template(template_3)} $text]
  if {$template < 0 || ![regexp -start $template {index_1\("([^"]+)"\)} $text -> slews]} {
    error "no slew index for template_3 in sorter_tile_$corner.lib"
  }
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : $type" $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(template_3\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
    error "no $type table at the clk pin of sorter_tile_$corner.lib"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set x0 [lindex $slews [expr {$index - 1}]]
  set x1 [lindex $slews $index]
  set y0 [lindex $values [expr {$index - 1}]]
  set y1 [lindex $values $index]
  return [expr {$y0 + ($y1 - $y0) * (min(max($slew, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

proc pin_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin_name at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Chip clock figures at SS and FF. The tiles' flops count at their pin's arrival plus the view's insertion,
# least and most.
proc report_chip_clock {tile_clock_pins figures} {
  file delete $figures
  foreach corner {SS FF} {
    report_clock_figures clk $corner $figures
    set spine [dict values [clock_arrivals clk $corner]]
    set pins [lmap name $tile_clock_pins {pin_arrival $name $corner}]
    set slew [get_property [get_pins [lindex $tile_clock_pins 0]] slew_max]
    set low_internal [tile_insertion $corner min_clock_tree_path $slew]
    set high_internal [tile_insertion $corner max_clock_tree_path $slew]
    set tile_low [expr {[tcl::mathfunc::min {*}$pins] + $low_internal}]
    set tile_high [expr {[tcl::mathfunc::max {*}$pins] + $high_internal}]
    set tile_mean [expr {[tcl::mathop::+ {*}$pins] / 8.0 + ($low_internal + $high_internal) / 2}]
    set spine_mean [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
    set low [expr {min([tcl::mathfunc::min {*}$spine], $tile_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$spine], $tile_high)}]
    set line [format "clock clk at %s: tile pins %.1f to %.1f ps (mismatch %.1f), tile flops %.1f to %.1f ps, spine flops %.1f to %.1f ps, spine mean %+.1f ps from the tiles' mean, chip insertion at most %.1f ps, chip skew %.1f ps" \
      $corner [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $tile_low $tile_high \
      [tcl::mathfunc::min {*}$spine] [tcl::mathfunc::max {*}$spine] [expr {$spine_mean - $tile_mean}] $high [expr {$high - $low}]]
    puts $line
    set channel [open $figures a]
    puts $channel $line
    close $channel
  }
  report_clock_figures cfg_clk SS $figures
}

# STATIC DROP
# The spine's power comes from the timer at an input activity of 0.2, and each tile is charged at its own
# sign-off power on the workload (16.6 mW at TT), a fifth of it on VDD_DISP.
proc report_static_drop {stage} {
  set tile_power [expr {[setting TILE_POWER_MW 16.6] * 1e-3}]
  set disp_share [setting DISP_POWER_SHARE 0.2]
  puts [format "ir: tile power %.2f mW each, %.0f%% on VDD_DISP" [expr {$tile_power * 1e3}] [expr {100 * $disp_share}]]
  set_power_activity -input -activity 0.2
  report_power -scene SS > [file join $::report_dir ${stage}_power.rpt]

  set ir_report [open [file join $::report_dir ${stage}_ir.rpt] w]
  foreach net {VDD VDD_DISP VSS} share [list [expr {1.0 - $disp_share}] $disp_share 1.0] {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq "sorter_tile"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power * $share}] -corner SS
      }
    }
    set_pdnsim_net_voltage -net $net -voltage 0.63 -corner SS
    set voltage_file [file join $::report_dir ${stage}_ir_$net.csv]
    analyze_power_grid -net $net -corner SS -vsrc [file join $::build pdn $net.vsrc] -voltage_file $voltage_file
    set channel [open $voltage_file]
    gets $channel
    set worst 0.0
    while {[gets $channel line] >= 0} {
      set worst [expr {max($worst, abs([lindex [split $line ,] end] - 0.63))}]
    }
    close $channel
    set line [format "ir: %s worst drop %.2f mV, %.2f%% of 0.63 V" $net [expr {1e3 * $worst}] [expr {100 * $worst / 0.63}]]
    puts $line
    puts $ir_report $line
  }
  close $ir_report
}
