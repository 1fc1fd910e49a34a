source flow/muon_sorter/setup.tcl
set ::clock_tree_built 1
set trial_dir $::env(SPARE_TRIAL_DIR)
set trial_name [file tail $trial_dir]
file mkdir $trial_dir
read_db $::env(SPARE_TRIAL_DB)
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments

# The router follows every change from here on, so that only the trial's nets are routed again.
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "spare trial: no instance matches $pattern"
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# FREE SITES BY ROW
# Every cell but fill blocks its sites. Fill is taken out only where a trial cell lands, and put back
# around it at the end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
set fill_by_row {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[is_fill $inst]} {
    dict lappend fill_by_row [$box yMin] $inst
  } else {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest place to (x, y) where a cell of the given width fits on free or fill sites, as {x y orient}.
proc free_place {x y width} {
  set best {}
  set best_cost 1e12
  dict for {row_y spans} $::rows {
    if {abs($row_y - $y) > 20 * $::row_height} {
      continue
    }
    foreach span $spans {
      lassign $span row_x0 row_x1 orient
      set taken [lsort -integer -index 0 [expr {[dict exists $::blocked $row_y] ? [dict get $::blocked $row_y] : {}}]]
      foreach macro $::macros {
        lassign $macro mx0 my0 mx1 my1
        if {$row_y >= $my0 && $row_y < $my1} {
          lappend taken [list $mx0 $mx1]
        }
      }
      set taken [lsort -integer -index 0 $taken]
      set start $row_x0
      foreach gap [concat $taken [list [list $row_x1 $row_x1]]] {
        lassign $gap gap_x0 gap_x1
        set low [expr {$row_x0 + (($start - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
        set high [expr {min($gap_x0, $row_x1) - $width}]
        if {$high >= $low} {
          set place_x [expr {$row_x0 + (((min(max($x - $width / 2, $low), $high)) - $row_x0) / $::site_width) * $::site_width}]
          if {$place_x < $low} {
            incr place_x $::site_width
          }
          if {$place_x <= $high} {
            set cost [expr {abs($place_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $place_x $row_y $orient]
            }
          }
        }
        set start [expr {max($start, $gap_x1)}]
      }
    }
  }
  if {![llength $best]} {
    error "spare trial: no free sites within 20 rows of ([dbu $x], [dbu $y]) um"
  }
  return $best
}

# Places a new cell at its nearest free sites, taking out the fill there.
proc place_cell {name master_name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare trial: no master $master_name"
  }
  lassign [free_place $x $y [$master getWidth]] place_x place_y orient
  set x1 [expr {$place_x + [$master getWidth]}]
  set kept {}
  if {[dict exists $::fill_by_row $place_y]} {
    foreach fill [dict get $::fill_by_row $place_y] {
      set box [$fill getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $place_x} {
        odb::dbInst_destroy $fill
        incr ::fill_removed
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_by_row $place_y $kept
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  dict lappend ::blocked $place_y [list $place_x $x1]
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare trial: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

# Clock net of the nearest flop on clk, so that a trial flop sits on a leaf of the existing tree.
proc nearest_clock_leaf {x y} {
  set flops {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] fx fy
    lappend flops [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  foreach entry [lsort -real -index 0 $flops] {
    set inst [lindex $entry 1]
    set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/CLK"]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq "clk"} {
      return [[$inst findITerm CLK] getNet]
    }
  }
  error "spare trial: no flop on clk"
}

# PATH ENDS
# The source stands where the register port's bus registers are, and the sink beyond tile 4's list input
# registers in the spine, so that the route has release 1.2's length. The route drops from the source to the
# spine's middle, runs east along it and drops to the sink.
set path_length [um [setting SPARE_TRIAL_LENGTH 340]]
lassign [mean_centre {u_register_port.request_*}] source_x source_y
lassign [mean_centre {u_list_input4.*}] list_x sink_y
set middle [expr {[[$block getDieArea] yMax] / 2}]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
}
set lane_y [expr {($spine_low + $spine_high) / 2}]
set sink_x [expr {$source_x + $path_length - abs($source_y - $lane_y) - abs($lane_y - $sink_y)}]
set corners [list [list $source_x $source_y] [list $source_x $lane_y] [list $sink_x $lane_y] [list $sink_x $sink_y]]

# Point at a distance along the route.
proc route_point {distance} {
  foreach from [lrange $::corners 0 end-1] to [lrange $::corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set fraction [expr {$length ? double($distance) / $length : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $::corners end]
}

set fill_removed 0
set trial_nets {}
set tie_cell TIELOx1_ASAP7_75t_R
set flop_cell SDFHx1_ASAP7_75t_R
set mode [setting SPARE_TRIAL_MODE new]

# CHAIN OF NEW CELLS
# Stand-ins for spares: the buffers at the given spacing along the route, and a scan flop at each end on
# the nearest clk leaf, with its data, scan input and scan enable on a tie cell of its own.
if {$mode eq "new"} {
  puts [format "spare trial: spine %.1f to %.1f um, source (%.1f, %.1f), sink (%.1f, %.1f), list input 4 at x %.1f um" \
    [dbu $spine_low] [dbu $spine_high] [dbu $source_x] [dbu $source_y] [dbu $sink_x] [dbu $sink_y] [dbu $list_x]]
  set buffer_cell $::env(SPARE_TRIAL_BUFFER)
  set spacing [um $::env(SPARE_TRIAL_SPACING)]

  set flops {}
  foreach end {source sink} x [list $source_x $sink_x] y [list $source_y $sink_y] {
    set flop [place_cell spare_trial_$end $flop_cell $x $y]
    set tie [place_cell spare_trial_${end}_tielo $tie_cell $x $y]
    set low [new_net spare_trial_${end}_lo]
    connect $tie L $low
    foreach pin {SI SE} {
      connect $flop $pin $low
    }
    connect $flop CLK [nearest_clock_leaf {*}[centre $flop]]
    dict set flops $end $flop
    dict set flops ${end}_low $low
  }
  connect [dict get $flops source] D [dict get $flops source_low]

  set driver [[dict get $flops source] findITerm QN]
  set buffers 0
  for {set distance $spacing} {$distance < $path_length} {incr distance $spacing} {
    set buffer [place_cell spare_trial_buf$buffers $buffer_cell {*}[route_point $distance]]
    set net [new_net spare_trial_net$buffers]
    lappend trial_nets $net
    $driver connect $net
    connect $buffer A $net
    set driver [$buffer findITerm Y]
    incr buffers
  }
  set net [new_net spare_trial_net$buffers]
  lappend trial_nets $net
  $driver connect $net
  connect [dict get $flops sink] D $net
  set source_pin spare_trial_source/CLK
  set sink_pin spare_trial_sink/D
  puts [format "spare trial: %d %s every %.1f um, fill taken out %d" $buffers $buffer_cell [dbu $spacing] $fill_removed]
}

# CHAIN OF PLACED SPARES
# Only the database's own spares are used, as a metal-only change would use them: a spare flop on clk near
# the register port, the spine buffers from cluster to cluster at most the spacing apart, and a spare flop
# of the list input cluster beside tile 4. The flops' spare gates are opened on their cluster's tie-high
# net, and the inputs that the path takes leave the tie nets.
if {$mode eq "spares"} {
  set spacing [um [setting SPARE_TRIAL_SPACING 100]]
  set flops {}
  set buffer_groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(([a-z])\d{3})_(dff|buf)\d+$} [$inst getName] -> cluster type kind]} {
      continue
    }
    if {$kind eq "dff" && $type in {a l}} {
      lappend flops [list $inst $cluster $type {*}[centre $inst]]
    } elseif {$kind eq "buf" && $type eq "s"} {
      dict lappend buffer_groups $cluster $inst
    }
  }
  if {![llength $flops] || ![dict size $buffer_groups]} {
    error "spare trial: the database has [llength $flops] spare flops on clk and [dict size $buffer_groups] spine buffer groups"
  }

  proc nearest_flop {flops x y types} {
    set best {}
    set best_distance 1e18
    foreach flop $flops {
      lassign $flop inst cluster type fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$type in $types && $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    return $best
  }
  set source_flop [nearest_flop $flops $source_x $source_y {a l}]
  set sink_flop [nearest_flop $flops $list_x $sink_y {l}]
  if {![llength $sink_flop]} {
    error "spare trial: no spare flop in a list input cluster"
  }

  proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }

  proc open_gate {cluster} {
    set gate [$::block findInst spare_${cluster}_icg0]
    set high [$::block findNet spare_${cluster}_hi]
    if {$gate eq "NULL" || $high eq "NULL"} {
      error "spare trial: cluster $cluster has no spare gate or no tie-high net"
    }
    release $gate
    $high setDoNotTouch 0
    connect $gate ENA $high
  }

  set source [lindex $source_flop 0]
  set sink [lindex $sink_flop 0]
  foreach flop [list $source_flop $sink_flop] {
    release [lindex $flop 0]
    open_gate [lindex $flop 1]
  }

  # One buffer of each spine group on the way, from the source towards the sink, each group the farthest
  # within the spacing that brings the path nearer the sink, or else the nearest that does. The hops are reported, since the groups'
  # spread can put one a little beyond the spacing.
  lassign [centre $sink] sink_x sink_y
  lassign [centre $source] x y
  set chain {}
  set hops {}
  while {abs($sink_x - $x) + abs($sink_y - $y) > $spacing} {
    set farthest {}
    set farthest_reach -1
    set nearest {}
    set nearest_reach 1e18
    dict for {cluster insts} $buffer_groups {
      if {![llength $insts]} {
        continue
      }
      lassign [centre [lindex $insts 0]] bx by
      set reach [expr {abs($bx - $x) + abs($by - $y)}]
      if {abs($sink_x - $bx) + abs($sink_y - $by) >= abs($sink_x - $x) + abs($sink_y - $y)} {
        continue
      }
      if {$reach <= $spacing && $reach > $farthest_reach} {
        set farthest $cluster
        set farthest_reach $reach
      }
      if {$reach < $nearest_reach} {
        set nearest $cluster
        set nearest_reach $reach
      }
    }
    set best [expr {$farthest ne "" ? $farthest : $nearest}]
    if {$best eq ""} {
      break
    }
    set insts [dict get $buffer_groups $best]
    lappend chain [lindex $insts 0]
    dict unset buffer_groups $best
    lassign [centre [lindex $insts 0]] bx by
    lappend hops [format %.1f [dbu [expr {abs($bx - $x) + abs($by - $y)}]]]
    set x $bx
    set y $by
  }
  lappend hops [format %.1f [dbu [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]]

  set driver [$source findITerm QN]
  if {[$driver getNet] eq "NULL"} {
    $driver connect [new_net spare_trial_source_q]
  }
  set net [$driver getNet]
  lappend trial_nets $net
  set buffers 0
  foreach buffer $chain {
    release $buffer
    connect $buffer A $net
    set net [new_net spare_trial_net$buffers]
    lappend trial_nets $net
    [$buffer findITerm Y] connect $net
    incr buffers
  }
  release $sink
  connect $sink D $net
  set source_pin [$source getName]/CLK
  set sink_pin [$sink getName]/D
  lassign [centre $source] x0 y0
  puts [format "spare trial: %s at (%.1f, %.1f) um, %d spine buffers (%s), %s at (%.1f, %.1f) um, hops %s um" \
    [$source getName] [dbu $x0] [dbu $y0] $buffers [join [lmap buffer $chain {$buffer getName}] ", "] \
    [$sink getName] [dbu $sink_x] [dbu $sink_y] [join $hops ", "]]
}

# FILL BACK AND LEGALITY
set fill_cells {}
foreach tag $threshold_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
global_connect
check_placement -verbose
filler_placement -prefix SPARE_TRIAL_FILL_ $fill_cells
check_placement

# ROUTE THE CHANGE
global_route -end_incremental
set drc_report $trial_dir/drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $drc_report
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}

set wire_length 0
foreach net $trial_nets {
  if {[$net getWire] eq "NULL"} {
    error "spare trial: [$net getName] has no wire after routing"
  }
  incr wire_length [[$net getWire] getLength]
}

# TIMING OF THE PATH
read_extracted_parasitics $trial_dir/trial.spef
set results {}
foreach {side corner} {max SS min FF max FF min SS} {
  set report $trial_dir/path_${side}_$corner.rpt
  with_output_to_variable text [list report_checks -from [get_pins $source_pin] -to [get_pins $sink_pin] \
    -path_delay $side -corner $corner -format full_clock_expanded -fields {slew cap} -digits 1]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {![regexp {\s(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "spare trial: no $side path at $corner from $source_pin to $sink_pin"
  }
  dict set results ${side}_$corner $slack
}
# SLEW ON THE PATH
# The library's limit is 320 ps. The trial holds the path to 300 ps, which leaves 20 ps for sign-off's own
# extraction, as the top's repair does.
set slew_limit 300.0
set worst_slew 0.0
set channel [open $trial_dir/path_max_SS.rpt]
set on_path 0
foreach line [split [read $channel] \n] {
  if {[string first $source_pin $line] >= 0} {
    set on_path 1
  } elseif {[string match {*data arrival time*} $line]} {
    break
  }
  if {$on_path && [regexp {^\s*(?:[0-9.]+\s+)?([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [\^v] } $line -> slew]} {
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
}
close $channel
if {!$on_path} {
  error "spare trial: $source_pin is not on the reported path"
}

# VERDICT
# A change built from spares carries its logic as well as this chain: release 1.2's path spent 366.8 ps
# at SS in its six gates. The chain must leave that and 5% of the period (46.2 ps), so 413 ps.
set setup_need [setting SPARE_TRIAL_SETUP_NEED 413]
set verdict [expr {[dict get $results max_SS] >= $setup_need && [dict get $results min_FF] >= 0 \
  && [dict get $results min_SS] >= 0 && $worst_slew <= $slew_limit && $violations == 0 ? "meets" : "misses"}]
set line [format "spare trial %s: %s, wire %.1f um, setup at SS %.1f ps (needs %.0f), hold at FF %.1f ps, setup at FF %.1f ps, hold at SS %.1f ps, worst slew at SS %.1f ps, %d routing violations" \
  $trial_name $verdict [dbu $wire_length] [dict get $results max_SS] $setup_need [dict get $results min_FF] \
  [dict get $results max_FF] [dict get $results min_SS] $worst_slew $violations]
puts $line
set channel [open $trial_dir/result.txt w]
puts $channel $line
close $channel
write_db $trial_dir/trial.odb
