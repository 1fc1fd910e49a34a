proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        fail "$name names no file ($path)"
    }
    if {[file size $path] == 0} {
        fail "$name is empty ($path)"
    }
    return $path
}

set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# A timer error anywhere below ends the run as a failure with its message.
if {[catch {
    set top_netlist [input_file POWER_TOP_NETLIST]
    set tile_netlist [input_file POWER_TILE_NETLIST]
    set top_spef [input_file POWER_TOP_SPEF]
    set tile_spef [input_file POWER_TILE_SPEF]
    set sdc_file [input_file POWER_SDC]
    set activity_file [input_file POWER_ACTIVITY]
    set work [setting POWER_WORK]
    set report_file [setting POWER_REPORT]
    file mkdir $work

    set tiles 8
    set coverage_floor 95.0

    # LIBRARIES
    set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            # The RVT SIMPLE library comes in two files, and the first by name is taken, as in the flow.
            read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
        }
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib*]] 0]
    }

    # DESIGN AND PARASITICS
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design muon_sorter
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set instance [get_cells -quiet u_tile$tile]
        if {[llength $instance] != 1 || [get_property $instance ref_name] ne "sorter_tile"} {
            fail "the top holds no sorter_tile u_tile$tile"
        }
    }
    read_spef $top_spef
    for {set tile 0} {$tile < $tiles} {incr tile} {
        read_spef -path u_tile$tile $tile_spef
    }
    puts "design and parasitics read after [elapsed]"

    # CONSTRAINTS
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    set ::SDC_SKIP_DRIVING_CELLS 0
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # ACTIVITY
    # The SAIF reader finds an instance by the timer's own name, which escapes the divider and bus brackets
    # (u_disp\/_05513_), and takes a divider only inside a quoted name. The copy therefore quotes every instance
    # under that name and keeps net lists of the chip's ports and of cells alone, since a level's own nets are no
    # pins and can hold a divider. The reader also takes one top instance, so scopes that the simulator writes
    # beside the bench (a package's constants) are left out.
    set scope activity_tb/dut
    set timer_activity $work/activity_timer.saif
    set source [open $activity_file r]
    set copy [open $timer_activity w]
    set path {}
    set timer_path {}
    set blocks {}
    set held {}
    set duration ""
    set timescale ""
    set instances 0
    set nets_kept 0
    set nets_dropped 0
    set skipped 0
    set skip_depth 0
    while {[gets $source line] >= 0} {
        set text [string trim $line]
        if {$skip_depth > 0} {
            if {[string match "(INSTANCE *" $text] || $text eq "(NET"} {
                incr skip_depth
            } elseif {$text eq ")"} {
                incr skip_depth -1
            }
            continue
        }
        if {[string match "(INSTANCE *" $text] && [llength $path] == 0
                && [lindex [split $text] 1] ne [lindex [split $scope /] 0]} {
            set skip_depth 1
            incr skipped
            continue
        }
        if {[string match "(INSTANCE *" $text]} {
            # Nets held for an instance with a child of its own are kept for the scope and for a cell, which
            # the simulator sometimes gives a scope inside (a primitive of its model).
            if {[llength $held] > 0} {
                set below [lrange $timer_path [llength [split $scope /]] end]
                if {[join $path /] eq $scope || ([llength $below] > 0
                        && [llength [set cell [get_cells -quiet [join $below /]]]] == 1
                        && ![get_property $cell is_hierarchical])} {
                    puts $copy [join $held \n]
                    incr nets_kept [expr {[llength $held] - 2}]
                }
                set held {}
            }
            set name [lindex [split $text] 1]
            set timer_name [string map {\\ \\\\ / \\/ [ \\[ ] \\]} $name]
            lappend path $name
            lappend timer_path $timer_name
            lappend blocks instance
            puts $copy "(INSTANCE \"[string map {\\ \\\\ \" \\\"} $timer_name]\" i"
            incr instances
        } elseif {$text eq "(NET"} {
            lappend blocks net
            set held [list $text]
        } elseif {$text eq ")"} {
            set block [lindex $blocks end]
            set blocks [lrange $blocks 0 end-1]
            if {$block eq "net"} {
                lappend held $text
            } elseif {$block eq "instance"} {
                if {[llength $held] > 0} {
                    puts $copy [join $held \n]
                    incr nets_kept [expr {[llength $held] - 2}]
                    set held {}
                }
                set path [lrange $path 0 end-1]
                set timer_path [lrange $timer_path 0 end-1]
                puts $copy $text
            } else {
                puts $copy $text
            }
        } elseif {[lindex $blocks end] eq "net"} {
            set net [string range [lindex [split $text] 0] 1 end]
            if {[regexp {^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$} $net]} {
                lappend held $text
            } else {
                incr nets_dropped
            }
        } else {
            if {[string match "(SAIFILE*" $text]} {
                lappend blocks file
            }
            regexp {^\(DURATION\s+(\d+)\s*\)$} $text -> duration
            regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)$} $text -> scale unit
            if {[info exists unit]} {
                set timescale [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
            }
            puts $copy $text
        }
    }
    close $source
    close $copy
    if {$duration eq "" || $timescale eq ""} {
        fail "$activity_file gives no DURATION or TIMESCALE"
    }
    if {$instances == 0 || [llength $blocks] != 0} {
        fail "$activity_file holds no instance or ends inside a block"
    }
    set window_ns [expr {$duration * $timescale}]
    if {$window_ns <= 0.0} {
        fail "the activity window of $activity_file is empty (DURATION $duration)"
    }
    if {[catch {read_saif -scope $scope $timer_activity} message]} {
        fail "read_saif: $message"
    }
    puts [format "activity of a %.1f ns window, %d instances, %d nets kept, %d nets left out, %d other top scopes left out, after %s" \
        $window_ns $instances $nets_kept $nets_dropped $skipped [elapsed]]

    # COVERAGE
    # Every pin of a cell counts, clock pins included, as do the chip's ports.
    set annotation_report $work/annotation.txt
    report_activity_annotation -report_unannotated > $annotation_report
    set handle [open $annotation_report r]
    set annotated ""
    set summary_unannotated ""
    set listed {}
    set listing 0
    while {[gets $handle line] >= 0} {
        if {$listing} {
            if {[string trim $line] ne ""} {
                lappend listed [string trim $line]
            }
        } elseif {[regexp {^saif\s+(\d+)$} [string trim $line] -> count]} {
            set annotated $count
        } elseif {[regexp {^unannotated\s+(\d+)$} [string trim $line] -> count]} {
            set summary_unannotated $count
        } elseif {[string trim $line] eq "Unannotated pins:"} {
            set listing 1
        }
    }
    close $handle
    if {$annotated eq "" || $summary_unannotated eq "" || !$listing} {
        fail "the activity annotation report has no saif count, unannotated count or pin list ($annotation_report)"
    }
    if {$summary_unannotated != [llength $listed]} {
        fail "the activity annotation report counts $summary_unannotated pins without activity and lists [llength $listed]"
    }
    set should [expr {$annotated + [llength $listed]}]
    set coverage [expr {$should > 0 ? 100.0 * $annotated / $should : 0.0}]
    set missing [dict create]
    foreach pin $listed {
        set level [expr {[regexp {^(u_tile\d+)/} $pin -> tile] ? $tile : "top"}]
        dict incr missing $level
    }
    puts [format "activity covers %.2f%% of %d pins, %d without" $coverage $should [llength $listed]]
    if {$coverage < $coverage_floor} {
        fail [format "activity covers %.2f%% of %d pins, under %.0f%%; pins without activity by level: %s" \
            $coverage $should $coverage_floor [join [lmap {level count} $missing { format "%s %d" $level $count }] ", "]]
    }

    # DESIGN POWER
    set power_report $work/report_power.txt
    report_power -digits 6 > $power_report
    set handle [open $power_report r]
    set rows [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
            foreach value [list $internal $switching $leakage $total] {
                if {![string is double -strict $value]} {
                    fail "report_power: the $group row does not parse ($line)"
                }
            }
            dict set rows $group [list $internal $switching $leakage $total]
        }
    }
    close $handle
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $rows $group]} {
            fail "report_power gives no $group row ($power_report)"
        }
    }
    if {[lindex [dict get $rows Macro] 3] != 0.0 || [lindex [dict get $rows Pad] 3] != 0.0} {
        fail "report_power counts macro or pad power, which the breakdown has no place for"
    }
    puts "report_power read after [elapsed]"

    # POWER BY LEVEL
    # Each cell is put in the group that report_power gives it: a cell whose outputs all carry a clock is clock
    # network (a cell with no output too), otherwise a register is sequential and the rest is combinational. The
    # levels' sums must give report_power's rows again.
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set sums [dict create]
    foreach level {tiles top} {
        foreach group {clock sequential combinational} {
            dict set sums $level $group {0.0 0.0 0.0}
        }
    }
    set thresholds [dict create L 0 R 0 SL 0]
    set without_library 0
    set scene [sta::cmd_scene]
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        set library_cell [$instance liberty_cell]
        if {$library_cell eq "NULL"} {
            incr without_library
            continue
        }
        set name [get_full_name $instance]
        set level [expr {[string match {u_tile[0-7]/*} $name] ? "tiles" : "top"}]
        set clock_network 1
        set pins [$instance pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_driver] && [get_property $pin clocks] eq ""} {
                set clock_network 0
                break
            }
        }
        $pins finish
        # A clock gate counts as clock network, as report_power takes it, even where its output carries no
        # clock because its enable is tied low (the spare gates).
        if {$clock_network || [string match ICG* [$library_cell name]]} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        lassign [sta::instance_power $instance $scene] internal switching leakage
        lassign [dict get $sums $level $group] sum_internal sum_switching sum_leakage
        dict set sums $level $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
            [expr {$sum_leakage + $leakage}]]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$library_cell name] -> tag]} {
            dict incr thresholds $tag
        }
    }
    $iterator finish
    # Fill, tap and decap cells have no Liberty, so report_power leaves them out as well.
    puts "cells by threshold: [join [lmap {tag count} $thresholds { format "%sVT %d" $tag $count }] ", "],\
        $without_library without Liberty"

    foreach {group row} {clock Clock sequential Sequential combinational Combinational} {
        set reported [dict get $rows $row]
        foreach part {0 1 2} part_name {internal switching leakage} {
            set summed [expr {[lindex [dict get $sums tiles $group] $part] + [lindex [dict get $sums top $group] $part]}]
            set expected [lindex $reported $part]
            if {abs($summed - $expected) > 1e-3 * abs($expected) + 1e-9} {
                fail [format "the levels' %s %s power adds up to %.6g W, report_power gives %.6g W" \
                    $group $part_name $summed $expected]
            }
        }
    }

    # CLOCK PINS
    # Clock pins behind a gate take the simulated activity. Pins on the free-running tree take the clock's own,
    # two edges a period, which the window's clock gives as well.
    set origins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
    puts "register clock pins by activity origin: [join [lmap {origin count} $origins { format "%s %d" $origin $count }] ", "]"

    # TABLE
    set lines {}
    lappend lines [format "POWER operational workload, window %.1f ns, activity on %.2f%% of %d pins" $window_ns $coverage $should]
    lappend lines [format "POWER %-6s %-14s %10s %10s %10s %10s" level group internal switching leakage "total mW"]
    set chip {0.0 0.0 0.0}
    foreach level {tiles top} {
        set level_sum {0.0 0.0 0.0}
        foreach group {clock sequential combinational} {
            set values [dict get $sums $level $group]
            lassign $values internal switching leakage
            lappend lines [format "POWER %-6s %-14s %10.3f %10.3f %10.3f %10.3f" $level $group \
                [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
                [expr {1e3 * ($internal + $switching + $leakage)}]]
            set level_sum [lmap total $level_sum value $values { expr {$total + $value} }]
        }
        lassign $level_sum internal switching leakage
        lappend lines [format "POWER %-6s %-14s %10.3f %10.3f %10.3f %10.3f" $level all \
            [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
            [expr {1e3 * ($internal + $switching + $leakage)}]]
        set chip [lmap total $chip value $level_sum { expr {$total + $value} }]
    }
    lassign $chip internal switching leakage
    set total_mw [expr {1e3 * ($internal + $switching + $leakage)}]
    lappend lines [format "POWER %-6s %-14s %10.3f %10.3f %10.3f %10.3f" chip all \
        [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $total_mw]
    lappend lines [format "POWER total_mw %.3f" $total_mw]
    set handle [open $report_file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "table written to $report_file after [elapsed]"
    puts [format "PASS: operational power %.3f mW over a %.1f ns window" $total_mw $window_ns]
} message]} {
    fail "the power run stopped: $message"
}
exit 0
