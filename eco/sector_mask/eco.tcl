source flow/muon_sorter/setup.tcl
set ::clock_tree_built 1
set block_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set eco_dir $build_dir/eco
file mkdir $eco_dir

# RELEASED DATABASE
read_db $block_db
read_constraints $sdc_file
restrict_cells
set_wire_values
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments

proc inst_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc is_fill {master} { regexp {^(FILLER|DECAP)} $master }

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [inst_record $inst]
}
puts "eco: [dict size $start] instances in the released database"
global_route -start_incremental

# PATCH
# eco_nets, eco_cells {name master x y {pin net ...}} and eco_reconnect {inst pin net} come from the patch.
source $patch_file
set touched {}
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
  odb::dbNet_create $block $name
}
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master x y pins
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} { error "no master $master" }
  if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name for $name/$pin" }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set x [expr {[um $x] - [$lib_master getWidth] / 2}]
  set y [expr {[um $y] - [$lib_master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_insts $inst
}

set released_nets {}
foreach change $eco_reconnect {
  lassign $change inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  touch $old
  lappend released_nets [$old getName]
  $iterm disconnect
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name for $inst_name/$pin" }
  $iterm connect $net
  touch $net
}
puts "eco: [llength $new_insts] cells and [llength $eco_nets] nets added, [llength $eco_reconnect] pins reconnected"

# CELLS LEFT WITHOUT LOADS
# The released read multiplexer's cells lose their loads to the patched cone. Only logic is removed, and
# a register or a port's net that loses its loads is an error in the patch.
proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set pending $released_nets
while {[llength $pending]} {
  set next {}
  foreach net_name $pending {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_has_loads $net]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || [[$inst getMaster] getType] eq "BLOCK"} {
        error "[$inst getName] ($master) would lose every load"
      }
      set live 0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [net_has_loads [$out getNet]]} { set live 1 }
      }
      if {$live} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          touch [$input getNet]
          lappend next [[$input getNet] getName]
        }
      }
      lappend removed [list [$inst getName] $master]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched $net_name
      odb::dbNet_destroy $net
    }
  }
  set pending [lsort -unique $next]
}
puts "eco: [llength $removed] cells removed with the released read path"
global_connect

# REPAIR OF THE NEW LOGIC
# The copied cones reach registers up to about 340 um apart, which synthesis did not see. Released cells
# and the nets that the patch does not touch are held, so that repair only buffers and sizes the new logic
# and the nets it reads.
set new_cells [get_cells {sector_mask_eco_* u_register_block.sector_mask_*}]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch $new_cells
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $new_cells]]
set_dont_touch [get_nets -of_objects [get_pins {u_register_block.sector_mask_*/CLK u_register_block.sector_mask_*/SE}]]
# Hold buffers are slow on long wires, so repair may not use them here.
set_dont_use [get_lib_cells HB*]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_cell_moves -skip_placing_again
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
unset_dont_use [get_lib_cells HB*]

# Any released cell that the repair resized or moved gets its released size and place back.
set restored_cells 0
dict for {name record} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lrange [inst_record $inst] 0 3] eq [lrange $record 0 3]} continue
  lassign $record master x y orient
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$db findMaster $master] }
  $inst setOrient $orient
  $inst setLocation $x $y
  incr restored_cells
}
puts "eco: $restored_cells released cells changed by the repair put back as released"
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend new_insts $inst }
}
puts "eco: [llength $new_insts] cells new after repair"

# PLACEMENT
# Fill is taken out around each new cell, every released cell is locked, and the legalizer moves only
# the new ones. Fill that no new cell covers afterwards is put back under its own name.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [um 10.0]
set window_rows 6
set fills {}
foreach inst [$block getInsts] {
  if {[is_fill [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fills [expr {[$box yMin] / $row_height}] $inst
  }
}
set fill_removed {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  for {set band [expr {$row - $window_rows}]} {$band <= $row + $window_rows} {incr band} {
    if {![dict exists $fills $band]} continue
    set kept {}
    foreach fill [dict get $fills $band] {
      set box [$fill getBBox]
      if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x} {
        lappend fill_removed [list [$fill getName] {*}[inst_record $fill]]
        odb::dbInst_destroy $fill
      } else {
        lappend kept $fill
      }
    }
    dict set fills $band $kept
  }
}
puts "eco: [llength $fill_removed] fill cells taken out around the new cells"

set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

set restored 0
foreach record $fill_removed {
  lassign $record name master x y orient status
  set lib_master [$db findMaster $master]
  set x1 [expr {$x + [$lib_master getWidth]}]
  set y1 [expr {$y + [$lib_master getHeight]}]
  set covered 0
  foreach inst $new_insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} { set covered 1; break }
  }
  if {$covered} continue
  set fill [odb::dbInst_create $block $lib_master $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus $status
  incr restored
}
set fill_cells {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
puts "eco: [expr {[llength $fill_removed] - $restored}] fill cells covered by new cells, $restored put back"

# CHANGES AGAINST THE RELEASE
set moved {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  set before [dict get $start $name]
  set now [inst_record $inst]
  if {[lrange $before 0 3] ne [lrange $now 0 3]} { lappend moved $name }
}
set gone 0
dict for {name record} $start {
  if {[$block findInst $name] eq "NULL"} { incr gone }
}
if {[llength $moved]} {
  foreach name [lrange $moved 0 4] { puts "moved $name: [dict get $start $name] -> [inst_record [$block findInst $name]]" }
  error "released cells moved or changed: [lrange $moved 0 9]"
}

# ROUTING OF THE CHANGED NETS
foreach inst $new_insts {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental
set drc_report [file join $report_dir eco_drc.rpt]
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
puts "eco: $violations violations left by the detailed router"
check_antennas -report_file [file join $report_dir eco_antennas.rpt]

set channel [open [file join $report_dir eco_changes.rpt] w]
puts $channel "instances in the release: [dict size $start]"
puts $channel "instances added: $added (new logic [llength $new_insts], the rest fill)"
puts $channel "instances removed: $gone (read path [llength $removed], fill [expr {$gone - [llength $removed]}])"
puts $channel "released instances moved or changed: [llength $moved]"
puts $channel "nets touched: [dict size $touched], wires removed and routed again: $rerouted"
puts $channel "routing violations: $violations"
foreach item $removed { puts $channel "removed [join $item { }]" }
close $channel

# FINAL FILES
set final_dir [file join $build final]
file mkdir $final_dir
save_stage 6_final
write_def [file join $final_dir muon_sorter.def]
write_verilog [file join $final_dir muon_sorter.v]

read_extracted_parasitics [file join $final_dir muon_sorter.spef]
report_stage eco_final
report_corner_slacks eco_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir eco_electrical.rpt]
set tile_clock_pins [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile$index /clk}]
report_chip_clock $tile_clock_pins [file join $report_dir eco_clock.rpt]
foreach mode {railoff shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_spef [file join $final_dir muon_sorter.spef]
  report_corner_slacks "eco_final $mode"
}
if {$violations > 0} { error "eco: $violations routing violations" }
