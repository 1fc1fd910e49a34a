# PLAN
# flow/<block>/spares.tsv gives, for each cluster type, the kinds, masters and counts of its cells.
proc spare_plan {file} {
    set channel [open $file]
    set header [gets $channel]
    if {[split $header "\t"] ne {type kind master count}} { error "$file: header is not type, kind, master, count" }
    set plan {}
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 3]]} { error "$file: bad line '$line'" }
        lassign $fields type kind master count
        if {[[ord::get_db] findMaster $master] eq "NULL"} { error "$file: no master $master" }
        dict lappend plan $type [list $kind $master $count]
    }
    close $channel
    return $plan
}

proc spare_cluster_area {plan type} {
    set area 0.0
    foreach row [dict get $plan $type] {
        lassign $row kind master count
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + $count * [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    }
    return $area
}

# GRID
# Cluster centres on a grid over a box, about pitch apart, at least one in each direction.
proc spare_grid_size {width height pitch} {
    list [expr {max(1, round($width / $pitch))}] [expr {max(1, round($height / $pitch))}]
}

proc spare_grid {x0 y0 x1 y1 pitch} {
    lassign [spare_grid_size [expr {$x1 - $x0}] [expr {$y1 - $y0}] $pitch] columns rows
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                                 [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    return $points
}

# Moves a point that falls inside box to the nearest of its sides that has room before the core edge.
proc spare_point_outside {point box core margin} {
    lassign $point x y
    lassign $box bx0 by0 bx1 by1
    lassign $core cx0 cy0 cx1 cy1
    if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} { return $point }
    set best {}
    set distance 1e9
    foreach {side gap room} [list west [expr {$x - $bx0}] [expr {$bx0 - $cx0}] east [expr {$bx1 - $x}] [expr {$cx1 - $bx1}] \
                                  south [expr {$y - $by0}] [expr {$by0 - $cy0}] north [expr {$by1 - $y}] [expr {$cy1 - $by1}]] {
        if {$room < 2 * $margin || $gap >= $distance} continue
        set distance $gap
        set best [dict get [list west [list [expr {$bx0 - $margin}] $y] east [list [expr {$bx1 + $margin}] $y] \
                                 south [list $x [expr {$by0 - $margin}]] north [list $x [expr {$by1 + $margin}]]] $side]
    }
    if {$best eq ""} { error "no room beside the box for the spare point $point" }
    return $best
}

# FREE SITES
# Rows and the intervals already taken in each, in dbu. Spares and keep-out boxes are added as they come.
proc spare_sites_init {keepouts} {
    set block [ord::get_db_block]
    set ::spare_rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ::spare_taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach box $keepouts { spare_take {*}$box }
}

proc spare_take {x0 y0 x1 y1} {
    foreach entry $::spare_rows {
        lassign $entry row rx0 ry0 rx1 ry1
        if {$y1 <= $ry0 || $y0 >= $ry1 || $x1 <= $rx0 || $x0 >= $rx1} continue
        dict lappend ::spare_taken [$row getName] [list $x0 $x1]
    }
}

# The free place nearest (x, y) for a cell width wide, in the rows that row_filter accepts: {row x} or {}.
proc spare_free_site {x y width row_filter} {
    set best {}
    set cost 1e18
    foreach entry $::spare_rows {
        lassign $entry row rx0 ry0 rx1 ry1
        set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$dy >= $cost || ![{*}$row_filter $row]} continue
        set site [[$row getSite] getWidth]
        set taken {}
        if {[dict exists $::spare_taken [$row getName]]} { set taken [lsort -integer -index 0 [dict get $::spare_taken [$row getName]]] }
        set start $rx0
        foreach interval [concat $taken [list [list $rx1 $rx1]]] {
            lassign $interval t0 t1
            set low [expr {$rx0 + (($start - $rx0 + $site - 1) / $site) * $site}]
            set high [expr {$t0 - $width}]
            if {$high >= $low} {
                set want [expr {$x - $width / 2}]
                set at [expr {$rx0 + round(double(min(max($want, $low), $high) - $rx0) / $site) * $site}]
                if {$at > $high} { incr at -$site }
                if {$at >= $low} {
                    set here [expr {abs($at + $width / 2 - $x) + $dy}]
                    if {$here < $cost} {
                        set cost $here
                        set best [list $row $at]
                    }
                }
            }
            set start [expr {max($start, $t1)}]
        }
    }
    return $best
}

proc spare_any_row {row} { return 1 }
proc spare_region_row {row} { string match *_disp [$row getName] }
proc spare_outside_row {row} { expr {![string match *_disp [$row getName]]} }

# CLUSTERS
proc spare_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc spare_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    $iterm connect $net
}

# Builds one cluster of type at (x, y) um: the cells of the plan, its tie nets and its gated clock. Flops
# sit behind the cluster's gate, whose enable is tied low and whose test enable is scan_en, and join a chain
# when the chains are stitched. Every other input is tied, low and high in turn, and every other output is
# left open. Each cell is placed in the free site nearest the centre and held there.
proc spare_cluster {plan type index prefix x y clock_net enable_net row_filter group} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cluster [format "%s%03d" $type $index]
    set base "${prefix}spare_$cluster"
    set cells {}
    set counts [dict create]
    foreach row [dict get $plan $type] {
        lassign $row kind master count
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${base}_$kind$n"]
            if {$inst eq "NULL"} { error "spare ${base}_$kind$n could not be made" }
            lappend cells [list $kind $inst]
            dict incr counts $kind
        }
    }

    # TIES AND CLOCK
    set low [spare_net ${base}_lo]
    set high ""
    set gated ""
    foreach entry $cells {
        lassign $entry kind inst
        switch $kind {
            tielo { spare_connect $inst L $low }
            tiehi {
                set high [spare_net ${base}_hi]
                spare_connect $inst H $high
            }
            icg {
                set gated [spare_net ${base}_gclk]
                $gated setSigType CLOCK
                spare_connect $inst GCLK $gated
                spare_connect $inst CLK $clock_net
                spare_connect $inst ENA $low
                spare_connect $inst SE $enable_net
            }
        }
    }
    if {[dict exists $counts dff] && $gated eq ""} { error "cluster $cluster has flops but no clock gate" }
    if {[dict exists $counts dff] && [dict get $counts icg] != 1} { error "cluster $cluster needs exactly one clock gate" }

    # INPUTS
    set turn 0
    foreach entry $cells {
        lassign $entry kind inst
        if {$kind in {tielo tiehi icg}} continue
        if {$kind eq "dff"} {
            spare_connect $inst D $low
            spare_connect $inst CLK $gated
            spare_connect $inst SE $enable_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set tie [expr {$high ne "" && [incr turn] % 2 ? $high : $low}]
            $iterm connect $tie
        }
    }

    # PLACEMENT
    foreach entry [lsort -command spare_place_order $cells] {
        set inst [lindex $entry 1]
        set width [[$inst getMaster] getWidth]
        set site [spare_free_site [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] $width $row_filter]
        if {$site eq ""} { error "no free site for [$inst getName]" }
        lassign $site row at
        set row_box [$row getBBox]
        $inst setOrient [$row getOrient]
        $inst setLocation $at [$row_box yMin]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {$group ne ""} { $group addInst $inst }
    }
    return [llength $cells]
}

# Flops and the gate first, so they sit at the centre with the short clock wires.
proc spare_place_order {a b} {
    set rank {icg 0 dff 1}
    set ra [expr {[dict exists $rank [lindex $a 0]] ? [dict get $rank [lindex $a 0]] : 2}]
    set rb [expr {[dict exists $rank [lindex $b 0]] ? [dict get $rank [lindex $b 0]] : 2}]
    expr {$ra - $rb}
}

# HOLD
# Every spare and its own nets are kept from sizing, buffering and removal. The chains and supplies are
# connected first, because the database refuses to rewire a cell or net once it is held.
proc spare_hold {} {
    set cells 0
    set nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(u_disp/)?spare_[a-z]\d{3}_} [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^(u_disp/)?spare_[a-z]\d{3}_(lo|hi|gclk)$} [$net getName]] || [$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "spares: $cells cells and $nets nets held"
}

# CHAINS
# Spare flops go to the end of their chain, in the chain's own order. They then feed only the chain's scan
# output, so no functional flop shifts in from a spare and equivalence checks pass over them.
proc spare_last {chains} {
    lmap flops $chains {
        set own {}
        set spares {}
        foreach inst $flops {
            if {[regexp {^(u_disp/)?spare_[a-z]\d{3}_} [$inst getName]]} { lappend spares $inst } else { lappend own $inst }
        }
        concat $own $spares
    }
}

proc spare_summary {} {
    set counts [dict create]
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(u_disp/)?spare_(([a-z])\d{3})_} [$inst getName] -> prefix cluster type]} continue
        dict incr counts $type
        dict set clusters $prefix$cluster 1
    }
    set total 0
    dict for {type count} $counts {
        puts "spares: $count cells in clusters of type $type"
        incr total $count
    }
    puts "spares: $total cells in [dict size $clusters] clusters"
    return $total
}

# REACH
# Greatest distance from a logic cell to the middle of a cluster of its own domain, region or not.
proc spare_reach_report {file} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(u_disp/)?spare_([a-z]\d{3})_} [$inst getName] -> prefix cluster]} continue
        set box [$inst getBBox]
        dict lappend clusters $prefix$cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[dict size $clusters] == 0} { error "no spare clusters in the design" }
    set centres {}
    dict for {name points} $clusters {
        set sx 0.0
        set sy 0.0
        foreach point $points { set sx [expr {$sx + [lindex $point 0]}]; set sy [expr {$sy + [lindex $point 1]}] }
        lappend centres [list [string match u_disp/* $name] [ord::dbu_to_microns [expr {round($sx / [llength $points])}]] \
                                                            [ord::dbu_to_microns [expr {round($sy / [llength $points])}]]]
    }
    set worst 0.0
    set worst_name ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {(^|/)spare_} [$inst getName]]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set region [expr {[$inst getGroup] ne "NULL"}]
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre inside cx cy
            if {$inside != $region} continue
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    set line [format "spares: %d clusters, greatest distance from a logic cell to a cluster of its domain %.1f um (%s), reach %s um" \
        [dict size $clusters] $worst $worst_name $::spare_reach]
    puts $line
    set channel [open $file w]
    puts $channel $line
    close $channel
    return $worst
}
