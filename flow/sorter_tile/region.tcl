# The displaced region: its placement group, its supply and its share of the grid.

proc region_group {} {
    set group [[ord::get_db_block] findGroup $::region_name]
    if {$group eq "NULL"} { error "no group $::region_name" }
    return $group
}

proc region_box {} {
    set region [[ord::get_db_block] findRegion $::region_name]
    if {$region eq "NULL"} { error "no region $::region_name" }
    set box [lindex [$region getBoundaries] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc physical_only {inst} {
    expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_TIEHIGH CORE_TIELOW} \
          || [string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]}
}

proc inside_region {inst} {
    lassign [region_box] x0 y0 x1 y1
    set box [$inst getBBox]
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

# Cells added after synthesis join the group when every net they touch stays inside it. Repeated until
# nothing changes, so chains of buffers join as a whole.
proc join_region_group {} {
    set group [region_group]
    set members {}
    foreach inst [$group getInsts] { dict set members [$inst getName] 1 }
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getGroup] ne "NULL" || [physical_only $inst]} continue
            set inner [regexp $::region_instances [$inst getName]]
            if {!$inner} {
                set inner 1
                set nets 0
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    incr nets
                    if {[llength [$net getBTerms]] > 0} { set inner 0; break }
                    foreach other [$net getITerms] {
                        set peer [$other getInst]
                        if {$peer eq $inst} continue
                        if {![dict exists $members [$peer getName]]} { set inner 0; break }
                    }
                    if {!$inner} break
                }
                if {$nets == 0} { set inner 0 }
            }
            if {$inner} {
                $group addInst $inst
                dict set members [$inst getName] 1
                incr joined
                set changed 1
            }
        }
    }
    puts "region: $joined added cells joined $::region_name, [llength [$group getInsts]] in all"
    return $joined
}

# The tree builder and the repairs add cells in the region with names of the tile's top, and they join the
# group by their nets. They take u_disp's prefix, so that the power domain, which the UPF gives by
# instance, holds every logic cell on VDD_DISP (three leaf buffers of the region clock's tree in tile-16).
proc name_region_cells {} {
    set renamed 0
    foreach inst [[region_group] getInsts] {
        set name [$inst getName]
        if {[physical_only $inst] || [regexp $::region_instances $name]} continue
        if {![$inst rename "$::region_prefix$name"]} { error "region cell $name could not be renamed" }
        incr renamed
    }
    puts "region: $renamed cells named into $::region_prefix"
    return $renamed
}

# Every cell of the group, and every tap, filler and decap inside the region, goes on VDD_DISP.
proc connect_region_supply {} {
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    set disp [$block findNet VDD_DISP]
    set group [region_group]
    set moved 0
    set region_cells 0
    foreach inst [$block getInsts] {
        set inner [expr {[$inst getGroup] eq $group || ([physical_only $inst] && [inside_region $inst])}]
        set iterm [$inst findITerm VDD]
        if {$iterm eq "NULL"} continue
        set target [expr {$inner ? $disp : $vdd}]
        if {[$iterm getNet] ne $target} {
            # A held spare is let go for the change of supply alone.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $target
            $inst setDoNotTouch $held
            incr moved
        }
        if {$inner} { incr region_cells }
    }
    foreach inst [$group getInsts] {
        if {[[$inst findITerm VDD] getNet] ne $disp} { error "[$inst getName] is in $::region_name but not on VDD_DISP" }
    }
    puts "region: $region_cells cells on VDD_DISP, $moved connections changed"
    return $region_cells
}

proc supply_net {name type} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType $type
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setIoType INOUT
    $bterm setSigType $type
    $bterm setSpecial
    return $net
}

proc box_piece {swire layer type x0 y0 x1 y1} {
    if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} return
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
}

# pdngen draws one VDD grid over the core. Inside the region its rails, straps and vias move to VDD_DISP,
# cut back by gap on the border. VSS stays whole, so the ground of both domains is joined in metal.
proc split_region_supply {box gap} {
    lassign $box rx0 ry0 rx1 ry1
    set block [ord::get_db_block]
    set vdd [$block findNet VDD]
    set disp [supply_net VDD_DISP POWER]
    set disp_wire [odb::dbSWire_create $disp ROUTED]
    set ex0 [expr {$rx0 - $gap}]; set ey0 [expr {$ry0 - $gap}]; set ex1 [expr {$rx1 + $gap}]; set ey1 [expr {$ry1 + $gap}]
    set sx0 [expr {$rx0 + $gap}]; set sy0 [expr {$ry0 + $gap}]; set sx1 [expr {$rx1 - $gap}]; set sy1 [expr {$ry1 - $gap}]
    set moved 0
    set dropped 0
    foreach swire [$vdd getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                if {$x <= $ex0 || $x >= $ex1 || $y <= $ey0 || $y >= $ey1} continue
                if {$x > $sx0 && $x < $sx1 && $y > $sy0 && $y < $sy1} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    odb::dbSBox_create $disp_wire $via $x $y [$sbox getWireShapeType]
                    incr moved
                } else {
                    incr dropped
                }
                odb::dbSBox_destroy $sbox
                continue
            }
            set x0 [$sbox xMin]; set y0 [$sbox yMin]; set x1 [$sbox xMax]; set y1 [$sbox yMax]
            if {$x1 <= $ex0 || $x0 >= $ex1 || $y1 <= $ey0 || $y0 >= $ey1} continue
            set layer [$sbox getTechLayer]
            set type [$sbox getWireShapeType]
            box_piece $swire $layer $type $x0 $y0 [expr {min($x1, $ex0)}] $y1
            box_piece $swire $layer $type [expr {max($x0, $ex1)}] $y0 $x1 $y1
            set mx0 [expr {max($x0, $ex0)}]; set mx1 [expr {min($x1, $ex1)}]
            box_piece $swire $layer $type $mx0 $y0 $mx1 [expr {min($y1, $ey0)}]
            box_piece $swire $layer $type $mx0 [expr {max($y0, $ey1)}] $mx1 $y1
            box_piece $disp_wire $layer $type [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] \
                [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]
            odb::dbSBox_destroy $sbox
            incr moved
        }
    }
    puts "region: $moved VDD shapes moved to VDD_DISP or cut, $dropped vias on the border removed"
}

# Supply pins on every M6 strap of each net.
proc supply_pins {names layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach name $names {
        set net [$block findNet $name]
        set bterm [$block findBTerm $name]
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set count 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
        if {$count == 0} { error "no $layer_name strap on $name for its pin" }
        puts "supply pins: $name has $count on $layer_name"
    }
}
