source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Places a clock buffer at x, y (um) that drives a new net, and returns that net.
proc trunk_buffer {name cell x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# CLOCK SINKS
set clk_net [[$block findBTerm clk] getNet]
set tile_pins {}
set spine_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sorter_tile"} {
    lappend tile_pins $iterm
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend spine_sinks $iterm
  }
}
if {[llength $tile_pins] != 8} {
  error "clk reaches [llength $tile_pins] tile pins, expected eight"
}
puts "clock: [llength $tile_pins] tile pins and [llength $spine_sinks] spine sinks on clk"
foreach iterm [concat $tile_pins $spine_sinks] {
  $iterm disconnect
}

# TRUNK
# One root at the spine centre, two first-level buffers midway between tile columns and one buffer per
# column on the spine's centre line, which drives the column's north and south tile pins over equal wires.
set tile_x {}
foreach iterm $tile_pins {
  lappend tile_x [microns [[$iterm getBBox] xCenter]]
}
set columns [lsort -real -unique [lmap x $tile_x {format %.3f $x}]]
if {[llength $columns] != 4} {
  error "tile clock pins stand in [llength $columns] columns, expected four"
}
set north_y 0.0
set south_y 1e9
foreach iterm $tile_pins {
  set y [microns [[$iterm getBBox] yCenter]]
  set north_y [expr {max($north_y, $y)}]
  set south_y [expr {min($south_y, $y)}]
}
set centre_y [expr {($north_y + $south_y) / 2}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]

# The port drives only a buffer under its pin, which takes the channel wire down to the root.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set die_top [microns [[$block getDieArea] yMax]]
set channel_net [trunk_buffer clk_port_buffer BUFx12f_ASAP7_75t_R [microns [$pin_box xCenter]] [expr {$die_top - 1.08}] $clk_net]
set root_net [trunk_buffer clk_root BUFx24_ASAP7_75t_R $centre_x $centre_y $channel_net]
set column_nets {}
set branch_nets {}
foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
  set branch_net [trunk_buffer clk_trunk_$side BUFx16f_ASAP7_75t_R $x $centre_y $root_net]
  foreach column_x $pair {
    set index [lsearch $columns $column_x]
    lappend column_nets [trunk_buffer clk_column$index BUFx16f_ASAP7_75t_R $column_x [expr {$centre_y + 0.27}] $branch_net]
    lappend branch_nets $branch_net
  }
}
foreach iterm $tile_pins {
  set index [lsearch $columns [format %.3f [microns [[$iterm getBBox] xCenter]]]]
  $iterm connect [lindex $column_nets $index]
}

# SPINE TAPS
# Each branch buffer also feeds a tap beside each of its column buffers, for the spine flops nearest to it.
# The spine's leaf trees are deeper than the tiles' own, so the taps leave the trunk one level early, and
# delay buffers ahead of them later match those flops to the tiles' flops. A clock gate joins the tap like
# a flop, and its registers count among the tap's flops.
set gated_nets {}
set tap_nets {}
for {set index 0} {$index < 4} {incr index} {
  lappend tap_nets [trunk_buffer clk_tap$index BUFx12f_ASAP7_75t_R [lindex $columns $index] [expr {$centre_y - 0.27}] \
    [lindex $branch_nets $index]]
}
foreach iterm $spine_sinks {
  set x [microns [lindex [[$iterm getInst] getLocation] 0]]
  set nearest 0
  set distance 1e9
  for {set index 0} {$index < 4} {incr index} {
    if {abs($x - [lindex $columns $index]) < $distance} {
      set distance [expr {abs($x - [lindex $columns $index])}]
      set nearest $index
    }
  }
  $iterm connect [lindex $tap_nets $nearest]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lappend tap_sinks($nearest) [[$sink getInst] getName]/[[$sink getMTerm] getName]
      }
    }
  } else {
    lappend tap_sinks($nearest) [$inst getName]/[[$iterm getMTerm] getName]
  }
}

# A column with no spine flop near it keeps no tap.
set taps {}
for {set index 0} {$index < 4} {incr index} {
  if {[info exists tap_sinks($index)]} {
    lappend taps $index
    continue
  }
  set tap_net [lindex $tap_nets $index]
  odb::dbInst_destroy [$block findInst clk_tap$index]
  odb::dbNet_destroy $tap_net
  puts "clock: column $index has no spine flop, so its tap is removed"
}
set tap_nets [lmap index $taps {lindex $tap_nets $index}]
detailed_placement

# LEAF TREES
set cfg_net [[$block findBTerm cfg_clk] getNet]
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The tree builder leaves a net behind a gate as it stands unless the net is named. The gates' trees are
# built first, so that the taps' trees see the time behind each gate and balance its registers with the rest.
if {[llength $gated_nets]} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -buf_list $tree_buffers
}
set tree_nets [concat [lmap net $tap_nets {$net getName}] [$cfg_net getName]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc mean_arrival {pin_names} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [arrival $name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}
set tile_clock_pins [lmap iterm $tile_pins {string cat [[$iterm getInst] getName] /clk}]
foreach name $tile_clock_pins {
  puts [format "clock: %s at %.1f ps" $name [arrival $name]]
}

# SPINE TO TILE MATCH
# Delay buffers go ahead of each tap until its flops' mean arrival is within half a buffer of the mean
# arrival at the tiles' flops, which sit the tile's own insertion behind their clk pins.
set tile_slew [get_property [get_pins [lindex $tile_clock_pins 0]] slew_max]
set tile_internal [tile_insertion SS max_clock_tree_path $tile_slew]
puts [format "clock: tile insertion %.1f ps at SS from its view, at a pin slew of %.1f ps" $tile_internal $tile_slew]
set target [expr {[mean_arrival $tile_clock_pins] + $tile_internal}]
foreach index $taps {
  set count 0
  while {1} {
    set gap [expr {$target - [mean_arrival $tap_sinks($index)]}]
    if {$gap < 8.0 || $count >= 40} {
      break
    }
    incr count
    set tap_pin clk_tap$index/A
    set location [lmap value [[$block findInst clk_tap$index] getLocation] {microns $value}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $tap_pin] \
      -location $location -buffer_name clk_delay${index}_$count -net_name clk_delay${index}_${count}_out
    estimate_parasitics -placement
  }
  puts [format "clock: tap %d has %d delay buffers, spine flops %.1f ps against tiles' flops %.1f ps" \
    $index $count [mean_arrival $tap_sinks($index)] $target]
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# HOLD AND SETUP
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement

# Legalizing moves the repair's buffers off the places it timed, which cost the strobe tree 10 ps in one
# run, so setup is repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

# CLOCK FIGURES
report_chip_clock $tile_clock_pins [file join $report_dir 4_cts_clock.rpt]

save_stage 4_cts
