source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
set eco_dir $build_dir/eco
file mkdir $eco_dir

# EXTRACTED TIMING AFTER ROUTING
read_extracted_parasitics $eco_dir/5_route.spef
# The functional constraints are read again on the extracted parasitics, before the setup repair and again
# before the final gate.
read_functional_constraints $eco_dir/5_route.spef
report_stage 5_eco_before
report_corner_slacks 5_eco_before

# CELLS AND PLACES BEFORE REPAIR
# Nets whose cells are added, resized or moved lose their wires below, so that only they are routed again.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set old_places [cell_places]

# REPAIR ON EXTRACTED PARASITICS
# Setup goes first, so that hold buffers are not sized against a path that setup repair would change again.
# Hold keeps the margin of the route stage.
global_route -start_incremental
repair_timing -setup

# SLEW AT THE TILES' OUTPUT PINS
# A tile output can drive a long route to its first buffer: u_tile7/scan_out[11] drove 31 um and reached
# 338 ps at SS, against 320. Each such net gets a buffer at the tile pin. The threshold leaves 20 ps for
# sign-off's own extraction. A global repair_design here touched 5,400 nets and lost 32 ps of setup.
set tile_slew_limit 300
set tile_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sorter_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {[sta::get_property $pin slew_max] <= $tile_slew_limit} {
      continue
    }
    set name tile_output_buffer$tile_buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets -of_objects $pin] -buffer_name $name -net_name ${name}_in
    lassign [lrange [$iterm getAvgXY] end-1 end] x y
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        [$load getInst] setLocation $x $y
        [$load getInst] setPlacementStatus PLACED
      }
    }
    incr tile_buffers
  }
}
puts "eco: $tile_buffers tile outputs over $tile_slew_limit ps buffered at the pin"

# Hold is repaired in each mode in turn, because shift and railoff time scan and clamp paths that the
# functional case analysis switches off. The functional constraints are read last and stay.
foreach mode {shift railoff func} {
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef $eco_dir/5_route.spef
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement

set touched {}
dict for {name place} [cell_places] {
  if {[dict exists $old_places $name] && [dict get $old_places $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched by the repair, $rerouted wires removed"
global_route -end_incremental

# DETAILED ROUTE OF THE CHANGES
set drc_report [file join $report_dir 5_eco_drc.rpt]
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by the detailed router"
check_antennas -report_file [file join $report_dir 5_eco_antennas.rpt]

# EXTRACTED TIMING AFTER REPAIR
read_extracted_parasitics $eco_dir/5_eco.spef
read_functional_constraints $eco_dir/5_eco.spef
report_stage 5_eco

# SETUP AT OUTPUT PORTS
# An output's budget counts from the clock arrival at the SDC's reference pin. laypnr times that pin's clock
# with the early derate and credits the path's shared clock buffers, while openroad, whose timer sign-off
# runs, times it late and gives no credit. On one layout of the top, tile 6's scan_out_disp[0] to the port
# scan_out_disp[12] read -2.2 ps here and +37.9 ps in sign-off's slack check; in release 2.1's closing run
# that class of path read +2.6 ps here and +57.9 ps in sign-off. A setup miss of at most port_miss_allowance
# whose endpoints are all output ports is therefore left to sign-off's timing and listed in
# 5_eco_port_misses.rpt; every other miss stops here.
set port_miss_allowance 20.0
proc failing_setup_endpoints {corner} {
  with_output_to_variable text [list report_checks -path_delay max -corner $corner -format end \
    -group_path_count 100000 -slack_max 0]
  set endpoints {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name slack]} {
      lappend endpoints $name
    }
  }
  return $endpoints
}

set misses {}
set port_misses {}
dict for {corner pair} [report_corner_slacks 5_eco] {
  lassign $pair setup hold
  if {$setup < 0} {
    set endpoints [failing_setup_endpoints $corner]
    set others [lmap name $endpoints {
      if {[llength [get_ports -quiet $name]] && [get_property [get_ports $name] direction] eq "output"} continue
      set name
    }]
    if {[llength $endpoints] && ![llength $others] && $setup >= -$port_miss_allowance} {
      lappend port_misses [format "setup %.1f ps at %s on %d output ports (%s)" $setup $corner \
        [llength $endpoints] [join [lrange $endpoints 0 3] ", "]]
    } else {
      lappend misses [format "setup %.1f ps at %s" $setup $corner]
    }
  }
  if {$hold < 0} {
    lappend misses [format "hold %.1f ps at %s" $hold $corner]
  }
}
if {$violations > 0} {
  lappend misses "$violations routing violations"
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]] {
  if {$count > 0} {
    lappend misses "$count pins over their $kind limit"
  }
}

set channel [open [file join $report_dir 5_eco_port_misses.rpt] w]
puts $channel [join $port_misses \n]
close $channel
foreach miss $port_misses {
  puts "eco: left to sign-off's timing: $miss"
}

# A failed repair is kept under another name, so that make never takes it for a finished stage.
if {[llength $misses]} {
  save_stage 5_eco_failed
  error "eco: timing or routing still fails after repair: [join $misses {; }]"
}
save_stage 5_eco
