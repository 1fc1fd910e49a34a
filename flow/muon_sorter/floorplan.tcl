source [file join [file dirname [info script]] setup.tcl]

read_verilog $netlist
link_design muon_sorter
read_constraints $sdc_file
restrict_cells
set_wire_values

# DIE FROM THE TILE
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster sorter_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set site_width 0.054
set row_height 0.270

# Tile origins step in 0.432 um, a common multiple of the site width and the M5 track pitch, so every tile
# pin lands on a top track and every row edge stays on the site grid.
set x_step 0.432
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set channel_target [setting CHANNEL 10.0]
set tile_pitch [snap_up [expr {$tile_width + $channel_target}] $x_step]
set channel [expr {$tile_pitch - $tile_width}]
if {$channel > 12.0} {
  error "channel of [format %.3f $channel] um is over 12 um"
}

# The spine is at least SPINE_HEIGHT. Its list and edge wires crowd into a band along each tile edge that
# deepens toward the merge unit. With the top's clock gates and spares, a 74.5 um spine overflowed those
# bands on both placements tried, and 79.9 um left one gcell over the route check's limit on two of three,
# so the spine is 81.8 um, the next height that clears the straps (runs/spine_height_2_1.rst).
set spine_rows [expr {round([setting SPINE_HEIGHT 81.81] / $row_height)}]
set tile_rows [expr {round(ceil($tile_height / $row_height - 1e-9))}]
# Rows between the die edge and the candidate edges hold the rx port buffers, 657 under each tile. Ten rows
# left no room for the stubs to step around the buffers and straps, so the band is at least 24 rows deep.
set margin_x [snap_up 4.0 $x_step]
set edge_rows [setting EDGE_ROWS 24]
set core_margin_y [expr {2 * $row_height}]

# A horizontal edge of a tile that falls on an M6 strap of the top grid leaves strap pieces over the tile's
# pins, where the router then shorts to them. The band and the spine grow by whole rows until every tile
# edge stands clear of the straps, which lie in pairs at 5.4 um from the core's edge. Of the fits, the
# lowest die is taken, and then the tallest spine, so that a deeper band never buys a spine row.
proc clear_of_m6 {y} {
  foreach centre {0.513 0.897} {
    set offset [expr {fmod($y - $::core_margin_y - $centre + 1000 * 5.4, 5.4)}]
    if {$offset < 0.144 + 0.6 || $offset > 5.4 - 0.144 - 0.6} {
      return 0
    }
  }
  return 1
}
set fits {}
for {set spine_extra 0} {$spine_extra < 20} {incr spine_extra} {
  for {set band_rows $edge_rows} {$band_rows < $edge_rows + 20} {incr band_rows} {
    set margin_y [expr {$band_rows * $row_height}]
    set spine [expr {($spine_rows + $spine_extra) * $row_height}]
    set edges [list $margin_y [expr {$margin_y + $tile_rows * $row_height}] \
      [expr {$margin_y + $tile_rows * $row_height + $spine}] [expr {$margin_y + 2 * $tile_rows * $row_height + $spine}]]
    if {[llength [lmap y $edges {if {[clear_of_m6 $y]} continue; set y}]] == 0} {
      lappend fits [list [expr {2 * $band_rows + $spine_extra}] [expr {-$spine_extra}] $band_rows $spine_extra]
    }
  }
}
if {![llength $fits]} {
  error "no band and spine height keeps the tile edges clear of the M6 straps"
}
lassign [lrange [lindex [lsort -integer -index 0 [lsort -integer -index 1 $fits]] 0] 2 3] band_rows spine_extra
set margin_y [expr {$band_rows * $row_height}]
set spine [expr {($spine_rows + $spine_extra) * $row_height}]
set die_width [expr {2 * $margin_x + 4 * $tile_width + 3 * $channel}]
set die_width [snap_up $die_width $x_step]
set die_height [expr {2 * $margin_y + 2 * $tile_rows * $row_height + $spine}]
set die_height [snap_up $die_height $row_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $core_margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $core_margin_y}]]
source [file join $platform openRoad make_tracks.tcl]

set south_row_top [expr {$margin_y + $tile_rows * $row_height}]
set north_row_bottom [expr {$south_row_top + $spine}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um (y %.3f to %.3f)" \
  $die_width $die_height $tile_width $tile_height $channel $spine $south_row_top $north_row_bottom]

# TILES
# The north row runs tiles 0 to 3 west to east. The south row is mirrored about the spine and runs 7 to 4,
# so azimuth neighbours stay neighbours and every candidate edge faces a die edge.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sorter_tile"} {
    lappend tiles [$inst getName]
  }
}
if {[llength $tiles] != 8} {
  error "expected eight sorter_tile instances, found [llength $tiles]"
}
set tile_column {0 0 1 1 2 2 3 3 4 3 5 2 6 1 7 0}
foreach name [lsort $tiles] {
  regexp {u_tile(\d+)$} $name -> index
  set column [dict get $tile_column $index]
  set x [expr {$margin_x + $column * $tile_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_row_bottom] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $margin_y] -orientation MX -exact
  }
}

# SCAN FLOPS
scan_swap_flops

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.432 -halo_width_y 0.27

# PIN HELPERS
proc port_names {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# An rx_valid bit passes its sector mask gate on the way, so the search goes through up to two gates.
proc tile_iterm {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sorter_tile"} {
          return $iterm
        }
        if {[$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  error "port $port reaches no tile pin"
}

# Pins spread along the west or east edge between y0 and y1, on M4 and M6 in turn.
proc side_pins {names side y0 y1} {
  set count [llength $names]
  set pitch [expr {($y1 - $y0) / $count}]
  set x [expr {$side eq "west" ? 0.2 : $::die_width - 0.2}]
  set i 0
  foreach name $names {
    set y [expr {$y0 + ($i + 0.5) * $pitch}]
    if {$i % 2} {
      set y [on_track $y 0.016 0.064]
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.4 0.032} -force_to_die_boundary
    } else {
      set y [on_track $y 0.012 0.048]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.4 0.024} -force_to_die_boundary
    }
    incr i
  }
}

# CANDIDATE PINS
# Each rx bit sits on the die edge over the tile pin that it feeds. A pin that would face an M5 strap of the
# grid moves to the first track clear of it, so that its stub never has to step round the strap.
set strap_pitch 2.7
set strap_start [expr {$margin_x + 0.24}]
set strap_end [expr {$margin_x + 0.552}]
proc clear_of_straps {x} {
  set span [expr {$::strap_end - $::strap_start}]
  set offset [expr {fmod($x - $::strap_start + 1000 * $::strap_pitch, $::strap_pitch)}]
  if {$offset > $::strap_pitch / 2} {
    set offset [expr {$offset - $::strap_pitch}]
  }
  if {$offset < -0.06 || $offset > $span + 0.06} {
    return $x
  }
  if {$offset < $span / 2} {
    return [on_track [expr {$x - $offset - 0.084}] 0.012 0.048]
  }
  return [on_track [expr {$x - $offset + $span + 0.084}] 0.012 0.048]
}
set cand_ports [concat [port_names rx_data*] [port_names rx_valid*]]
foreach port $cand_ports {
  set iterm [tile_iterm $port]
  set box [$iterm getBBox]
  set x [on_track [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] 0.012 0.048]
  set y [expr {[[$iterm getInst] getOrient] eq "R0" ? $die_height - 0.2 : 0.2}]
  place_pin -pin_name $port -layer M5 -location [list [clear_of_straps $x] $y] -pin_size {0.024 0.4} -force_to_die_boundary
}

# CLOCK AND STROBE
set centre_x [on_track [expr {$die_width / 2}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $centre_x [expr {$die_height - 0.2}]] -pin_size {0.024 0.4} -force_to_die_boundary

# rx_strobe goes where its longest path to the eight cand_strobe pins is shortest. Places within 5 um
# count as equal, and the south centre is tried first so that the north channel stays with the clock.
set strobe_pins {}
foreach iterm [[[$block findBTerm rx_strobe] getNet] getITerms] {
  set box [$iterm getBBox]
  lappend strobe_pins [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
set spine_centre_y [expr {($south_row_top + $north_row_bottom) / 2}]
set best_length 1e9
foreach {place x y} [list south $centre_x 0.2 north [expr {$centre_x + 2.016}] [expr {$die_height - 0.2}] \
                          west 0.2 $spine_centre_y east [expr {$die_width - 0.2}] $spine_centre_y] {
  set longest 0.0
  foreach pin $strobe_pins {
    set length [expr {abs([lindex $pin 0] - $x) + abs([lindex $pin 1] - $y)}]
    set longest [expr {max($longest, $length)}]
  }
  puts [format "rx_strobe at the %s edge: longest path %.1f um" $place $longest]
  if {$longest < $best_length - 5.0} {
    set best_length $longest
    set strobe_place [list $x $y]
    set strobe_edge $place
  }
}
puts "rx_strobe placed at the $strobe_edge edge"
set layer [expr {[lindex $strobe_place 1] == $spine_centre_y ? "M4" : "M5"}]
set size [expr {$layer eq "M4" ? {0.4 0.024} : {0.024 0.4}}]
place_pin -pin_name rx_strobe -layer $layer -location $strobe_place -pin_size $size -force_to_die_boundary

# SPINE BAND PINS
# The serializer outputs, register port, resets and scan ports share the spine's height at the west and
# east ends. Scan ports of north-row tiles go above the serializer pins and those of south-row tiles below.
proc tile_scan_ports {tiles} {
  set names {}
  foreach k $tiles {
    for {set bit [expr {12 * $k}]} {$bit < 12 * $k + 12} {incr bit} {
      lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    for {set bit [expr {2 * $k}]} {$bit < 2 * $k + 2} {incr bit} {
      lappend names "scan_in_disp\[$bit\]" "scan_out_disp\[$bit\]"
    }
  }
  return $names
}
set top_scan {}
for {set bit 96} {$bit < 108} {incr bit} {
  lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set west_upper [concat rst_n cfg_rst_n cfg_clk [port_names cfg_*] scan_en scan_disp_off scan_in_cfg scan_out_cfg \
                  [tile_scan_ports {1 0}]]
set west_upper [lsearch -all -inline -not -exact $west_upper cfg_clk]
set west_upper [linsert $west_upper 2 cfg_clk]
set west_upper [lsearch -all -inline -not -exact $west_upper cfg_rst_n]
set west_upper [linsert $west_upper 1 cfg_rst_n]
set west_middle [concat [port_names tx_prompt_*]]
set west_lower [concat $top_scan [tile_scan_ports {7 6}]]
set east_upper [tile_scan_ports {2 3}]
set east_middle [port_names tx_disp_*]
set east_lower [tile_scan_ports {4 5}]

set band_low [expr {$south_row_top + 0.5}]
set band_high [expr {$north_row_bottom - 0.5}]
foreach side {west east} {
  set groups [list [set ${side}_lower] [set ${side}_middle] [set ${side}_upper]]
  set total [llength [concat {*}$groups]]
  set y $band_low
  foreach group $groups {
    set height [expr {($band_high - $band_low) * [llength $group] / $total}]
    side_pins $group $side $y [expr {$y + $height}]
    set y [expr {$y + $height}]
  }
}

# Every port must now have a place.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports have no pin"
}

# SPARES
# Clusters go on free sites before the grid, each held in place. The register block, the
# register port and each tile's list input registers are found where the placer put them in release 2.0,
# between their pins and the merge unit in the middle of the spine.
set spare_plan [spare_plan $spare_plan]
set clock_net [input_port_net clk]
set cfg_clock_net [input_port_net cfg_clk]
set enable_net [input_port_net scan_en]
set core_x0 $margin_x
set core_x1 [expr {$die_width - $margin_x}]
set core_y0 $core_margin_y
set core_y1 [expr {$die_height - $core_margin_y}]
set spine_y0 $south_row_top
set spine_y1 $north_row_bottom
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]

# The rows in front of each tile's spine edge stay clear for the list and edge wires' turns.
set keepouts {}
set pin_band [expr {[setting PIN_BAND 2.7] + 0.54}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sorter_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend keepouts [list [$box xMin] [expr {[$box yMin] - [um $pin_band]}] [$box xMax] [$box yMin]]
  } else {
    lappend keepouts [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [um $pin_band]}]]
  }
}
spare_sites_init $keepouts

# Always-on rows over the spine, and two clusters in each channel of each row, at a quarter and three quarters
# of its length. The rows keep out of the bands along the tile edges, where the list and edge wires turn and
# the global route is fullest. One cluster in the middle of an 84 um channel left the clock buffers at its spine
# end 30.8 um from the nearest cluster (release 2.1's closing run, reach 30 um).
set index 0
foreach y [list [expr {$spine_y0 + $spare_edge_clearance}] [expr {$spine_y1 - $spare_edge_clearance}]] {
  foreach point [spare_grid $core_x0 $y $core_x1 $y $spare_pitch] {
    spare_cluster $spare_plan a $index "" {*}$point $clock_net $enable_net spare_any_row ""
    incr index
  }
}
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$margin_x + $column * $tile_pitch - $channel / 2}]
  foreach {y0 y1} [list $core_y0 $spine_y0 $spine_y1 $core_y1] {
    foreach share {0.25 0.75} {
      spare_cluster $spare_plan a $index "" $x [expr {$y0 + $share * ($y1 - $y0)}] $clock_net $enable_net spare_any_row ""
      incr index
    }
  }
}

# Repair buffers along the spine, a little north of the clock trunk on its centre line.
set index 0
foreach point [spare_grid $core_x0 $spine_centre $core_x1 $spine_centre $spare_spine_pitch] {
  spare_cluster $spare_plan s $index "" [lindex $point 0] [expr {$spine_centre + 4.0}] "" "" spare_any_row ""
  incr index
}

# Candidate bands, two clusters over each tile's input registers.
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "sorter_tile"} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {[$inst getOrient] eq "R0" ? ([dbu [$box yMax]] + $core_y1) / 2 : ($core_y0 + [dbu [$box yMin]]) / 2}]
  foreach share {0.25 0.75} {
    set x [expr {[dbu [$box xMin]] + $share * [dbu [$box dx]]}]
    spare_cluster $spare_plan b $index "" $x $y $clock_net $enable_net spare_any_row ""
    incr index
  }
}

# List input registers: a third of the way from the tile's list pins towards the middle of the spine, and
# clear of the edge band.
set index 0
foreach name [lsort -dictionary $tiles] {
  set inst [$block findInst $name]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match list_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend xs [dbu [[$iterm getBBox] xCenter]]
    }
  }
  if {![llength $xs]} {
    error "no list pins on $name"
  }
  set pins_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set x [expr {$pins_x + 0.35 * ($die_width / 2 - $pins_x)}]
  set y [expr {[$inst getOrient] eq "R0" ? $spine_y1 - $spare_edge_clearance : $spine_y0 + $spare_edge_clearance}]
  spare_cluster $spare_plan l $index "" $x $y $clock_net $enable_net spare_any_row ""
  incr index
}

# Register block and register port, from the cfg pins at the west end of the spine.
set cfg_ys {}
foreach bterm [$block getBTerms] {
  if {[string match cfg_* [$bterm getName]]} {
    lappend cfg_ys [dbu [[[lindex [$bterm getBPins] 0] getBBox] yCenter]]
  }
}
set cfg_y [expr {min($spine_y1 - 10.0, [tcl::mathop::+ {*}$cfg_ys] / [llength $cfg_ys])}]
set index 0
foreach {dx dy} {0.0 -5.0 0.0 5.0} {
  spare_cluster $spare_plan c $index "" [expr {$core_x0 + 0.1 * ($core_x1 - $core_x0) + $dx}] [expr {$cfg_y + $dy}] \
    $cfg_clock_net $enable_net spare_any_row ""
  incr index
}
set index 0
foreach {dx dy} {-9.0 -5.0 9.0 -5.0 -9.0 5.0 9.0 5.0} {
  spare_cluster $spare_plan k $index "" [expr {$core_x0 + 0.17 * ($core_x1 - $core_x0) + $dx}] [expr {$cfg_y + $dy}] \
    $clock_net $enable_net spare_any_row ""
  incr index
}
spare_summary

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
