# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DISP -inst_pattern {u_tile[0-7]} -pin_pattern {^VDD_DISP$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_DISP

# SPINE GRID AND MESH
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps at half the tile's pitch took the spine's first static drop on VDD from 2.3% to 1.9%, where M6
# at half pitch as well would have cost the spine's horizontal tracks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 STRAPS OVER THE TILE PINS
# Sign-off draws a tile's current at the middle of each of its M6 supply pins, so an M7 strap far from
# that point puts up to 6 um of thin M6 in series with the whole strap's current. Each net's M7 straps
# sit where they come nearest the middle of that net's pins in all eight tiles, with a gap between nets.
# The pitch divides the tile pitch, nearest to 10.8 um on the 1 nm grid, so that every tile sees its straps
# at the same place.
set m7_pitch ""
foreach step {0 -1 1 -2 2} {
  set pitch [expr {$tile_pitch / (round($tile_pitch / 10.8) + $step)}]
  if {abs($pitch * 1000 - round($pitch * 1000)) < 1e-6} {
    set m7_pitch $pitch
    break
  }
}
if {$m7_pitch eq ""} {
  error [format "no M7 pitch near 10.8 um divides the tile pitch %.3f um on the 1 nm grid" $tile_pitch]
}
set m7_width 0.544
set m7_gap 0.2
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
proc pin_middles {net_name} {
  set middles {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne "sorter_tile"} {
      continue
    }
    set inst_x [ord::dbu_to_microns [lindex [$inst getOrigin] 0]]
    foreach pin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend middles [expr {$inst_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        }
      }
    }
  }
  return [lsort -real -unique $middles]
}
proc residue_distance {a b} {
  set difference [expr {abs(fmod($a - $b + 100 * $::m7_pitch, $::m7_pitch))}]
  return [expr {min($difference, $::m7_pitch - $difference)}]
}
proc strap_costs {middles} {
  set costs {}
  for {set step 0} {$step < round($::m7_pitch / $::m7_step)} {incr step} {
    set centre [expr {$step * $::m7_step}]
    set cost 0.0
    foreach middle $middles {
      set cost [expr {max($cost, [residue_distance [expr {$middle - $::core_x0}] $centre])}]
    }
    lappend costs $cost
  }
  return $costs
}
set m7_step 0.016
set m7_spacing [expr {$m7_width + $m7_gap}]
foreach net {VDD VSS VDD_DISP} {
  set m7_costs($net) [strap_costs [pin_middles $net]]
}
set best_cost 1e9
for {set disp 0} {$disp < [llength $m7_costs(VDD_DISP)]} {incr disp} {
  if {[lindex $m7_costs(VDD_DISP) $disp] > $best_cost} {
    continue
  }
  for {set vss 0} {$vss < [llength $m7_costs(VSS)]} {incr vss} {
    set cost [expr {max([lindex $m7_costs(VDD_DISP) $disp], [lindex $m7_costs(VSS) $vss])}]
    if {$cost >= $best_cost || [residue_distance [expr {$vss * $m7_step}] [expr {$disp * $m7_step}]] < $m7_spacing} {
      continue
    }
    for {set vdd 0} {$vdd < [llength $m7_costs(VDD)]} {incr vdd} {
      set total [expr {max($cost, [lindex $m7_costs(VDD) $vdd])}]
      if {$total < $best_cost
          && [residue_distance [expr {$vdd * $m7_step}] [expr {$vss * $m7_step}]] >= $m7_spacing
          && [residue_distance [expr {$vdd * $m7_step}] [expr {$disp * $m7_step}]] >= $m7_spacing} {
        set best_cost $total
        set best [list VDD $vdd VSS $vss VDD_DISP $disp]
      }
    }
  }
}
foreach {net step} $best {
  set m7_centre($net) [expr {$step * $m7_step}]
  puts [format "pdn: M7 %s straps at %.3f um past the core edge, every %.1f um, at most %.2f um from a tile pin's middle" \
    $net $m7_centre($net) $m7_pitch [lindex $m7_costs($net) $step]]
  add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_centre($net) -nets $net
}
# M8 and M9 are full. VDD and VSS take two straps in five each, and VDD_DISP one, since the displaced
# regions draw about a seventh of a tile's power (14% in the tile's sign-off power report).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 13.0 -offset 1.0 \
  -nets {VDD VSS VDD_DISP VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 13.0 -offset 1.0 \
  -nets {VDD VSS VDD_DISP VSS VDD}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches on V6 and V8 keep the via arrays at the deck's cut spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE SUPPLY PINS
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells sorter_tile \
  -orient {R0 MX} -halo {0.432 0.27 0.432 0.27}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# The straps must stand where they were aimed.
foreach net {VDD VSS VDD_DISP} {
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      # pdngen also leaves thin M7 pieces beside the east tiles' pin ends, which are not straps.
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$box getDX]
          && [ord::dbu_to_microns [$box getDX]] > $m7_width / 2} {
        set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[residue_distance [expr {$centre - $core_x0}] $m7_centre($net)] > 0.01} {
          error [format "M7 strap of %s at %.3f um is off its place (%.3f past the core edge)" $net $centre $m7_centre($net)]
        }
        incr found
      }
    }
  }
  if {$found == 0} {
    error "no M7 strap of $net"
  }
}

# CROWDED VIAS
# Where the tiles' grid and the spine grid meet on one M7 strap, pdngen puts two via arrays of a net inside
# or beside each other, a few nm apart, which breaks the cut spacing. Of two arrays of one net on the same
# layers that come within 50 nm, the smaller goes. The straps they join cross other straps of the net
# every few microns, so no strap is cut off.
set removed 0
set reach [ord::microns_to_dbu 0.05]
foreach net {VDD VSS VDD_DISP} {
  foreach swire [[$block findNet $net] getSWires] {
    set bins {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
        dict lappend bins [list $layer [expr {[$box xMin] / 1000}] [expr {[$box yMin] / 1000}]] $box
      }
    }
    dict for {key boxes} $bins {
      lassign $key layer bin_x bin_y
      set near {}
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set other_key [list $layer [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
          if {[dict exists $bins $other_key]} {
            lappend near {*}[dict get $bins $other_key]
          }
        }
      }
      foreach box $boxes {
        if {[info exists gone($box)]} {
          continue
        }
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        foreach other $near {
          if {$other eq $box || [info exists gone($other)]} {
            continue
          }
          set gap_x [expr {max([$box xMin], [$other xMin]) - min([$box xMax], [$other xMax])}]
          set gap_y [expr {max([$box yMin], [$other yMin]) - min([$box yMax], [$other yMax])}]
          set other_area [expr {double([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin])}]
          if {$gap_x < $reach && $gap_y < $reach && $area <= $other_area} {
            set gone($box) 1
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "pdn: $removed crowded via arrays removed"

# BUMPS
# Sites lie on a 50 um pitch centred on the die, in as many columns and rows as fit with the whole pad on
# the die, and each tile must lie under a block of four. In each block the site nearest the displaced
# region takes VDD_DISP, the one diagonal from it VDD, and the two beside it VSS, which returns the region's
# current as well. The spine row takes VDD, and a column that falls in a channel takes VSS. With the 1.x
# tile (108 um pitch) that was 9 columns, the middle one in a channel, for 17 VDD and 20 VSS sites. On
# top-38 a checkerboard had left tiles 0, 1, 6 and 7 one VSS site each (VSS 2.25%).
set bump_pitch 50.0
set pad_size 16.0
set bump_columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch + 1e-9)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch + 1e-9)) + 1}]
puts [format "bumps: %d columns by %d rows at %.0f um on a die of %.3f x %.3f um" \
  $bump_columns $bump_rows $bump_pitch $die_width $die_height]
proc region_middle {inst} {
  set master [$inst getMaster]
  set box_x0 1e9
  set box_y0 1e9
  set box_x1 -1e9
  set box_y1 -1e9
  foreach pin [[$master findMTerm VDD_DISP] getMPins] {
    foreach box [$pin getGeometry] {
      set box_x0 [expr {min($box_x0, [$box xMin])}]
      set box_y0 [expr {min($box_y0, [$box yMin])}]
      set box_x1 [expr {max($box_x1, [$box xMax])}]
      set box_y1 [expr {max($box_y1, [$box yMax])}]
    }
  }
  lassign [$inst getOrigin] origin_x origin_y
  set x [expr {$origin_x + ($box_x0 + $box_x1) / 2}]
  set y [expr {($box_y0 + $box_y1) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$master getHeight] - $y}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$origin_y + $y}]]]
}
set sites {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set x [expr {$die_width / 2 + ($column - ($bump_columns - 1) / 2.0) * $bump_pitch}]
    set y [expr {$die_height / 2 + ($row - ($bump_rows - 1) / 2.0) * $bump_pitch}]
    dict set sites [list $row $column] [list $x $y]
  }
}
set spine_y0 $south_row_top
set spine_y1 $north_row_bottom
dict for {site place} $sites {
  lassign $place x y
  if {$y > $spine_y0 && $y < $spine_y1} {
    dict set net_of $site VDD
  } else {
    dict set net_of $site VSS
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sorter_tile"} {
    continue
  }
  set bbox [$inst getBBox]
  set own {}
  dict for {site place} $sites {
    lassign $place x y
    if {$x > [ord::dbu_to_microns [$bbox xMin]] && $x < [ord::dbu_to_microns [$bbox xMax]]
        && $y > [ord::dbu_to_microns [$bbox yMin]] && $y < [ord::dbu_to_microns [$bbox yMax]]} {
      lappend own $site
    }
  }
  if {[llength $own] != 4} {
    error "[$inst getName] lies under [llength $own] bump sites, not four"
  }
  lassign [region_middle $inst] region_x region_y
  set by_distance [lsort -real -index 1 [lmap site $own {
    lassign [dict get $sites $site] x y
    list $site [expr {hypot($x - $region_x, $y - $region_y)}]
  }]]
  set disp_site [lindex $by_distance 0 0]
  lassign [dict get $sites $disp_site] disp_x disp_y
  foreach site $own {
    lassign [dict get $sites $site] x y
    if {$site eq $disp_site} {
      dict set net_of $site VDD_DISP
    } elseif {abs($x - $disp_x) > 1.0 && abs($y - $disp_y) > 1.0} {
      dict set net_of $site VDD
    } else {
      dict set net_of $site VSS
    }
  }
}
set bumps {}
dict for {site place} $sites {
  lappend bumps [list [dict get $net_of $site] {*}$place]
}
foreach net {VDD VSS VDD_DISP} {
  puts "bumps: $net on [llength [lsearch -all -index 0 $bumps $net]] sites"
}

# Every M9 strap of the bump's own net under its pad is a feed point, at the pad centre and 5 um either side.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

file mkdir [file join $build pdn]
set toml [open [file join $build pdn muon_sorter.bumps.toml] w]
puts $toml "# Written by the top floorplan (flow/muon_sorter/pdn.tcl) from its mesh. Copied to signoff/ for sign-off.\n\[power\]"
foreach net {VDD VDD_DISP VSS} {
  set centres [strap_centres $net M9]
  set points {}
  set vsrc [open [file join $build pdn $net.vsrc] w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set fed 0
    foreach strap_x $centres {
      if {abs($strap_x - $x) <= $pad_size / 2} {
        foreach dy {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      error "bump of $net at [format %.1f,%.1f $x $y] has no strap of its net under its pad"
    }
    puts $vsrc [format "%.3f, %.3f, %.1f, 0.63" $x $y $pad_size]
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $points {, }]\]"
  puts "bumps: $net has [llength $points] feed points"
}
close $toml
