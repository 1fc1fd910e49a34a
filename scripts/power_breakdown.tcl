proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail "$name is not set"
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$name names no file or an empty one ($path)"
    }
    return $path
}

set started [clock seconds]
proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# A timer error anywhere below ends the run as a failure with its message.
if {[catch {
    set workload [setting POWER_WORKLOAD]
    set level [setting POWER_LEVEL chip]
    set work [setting POWER_WORK]
    set report_file [setting POWER_REPORT]
    file mkdir $work
    if {$workload eq "peak" && $level ni {tile top}} {
        fail "the peak breakdown is read per level, tile or top, not $level"
    }
    if {$workload eq "operational" && $level ne "chip"} {
        fail "the operational breakdown is read on the whole chip, not on the $level alone"
    }
    if {$workload ni {peak operational}} {
        fail "POWER_WORKLOAD is peak or operational, not $workload"
    }

    # GROUPS
    # Each leaf cell goes to the first rule that matches its level, its place on the clock network and its name
    # (without the u_tileN/ prefix for a tile cell). Places: free_tree and gated_tree (buffers and inverters
    # ahead of and behind a clock gate), gate, free_register and gated_register, macro, and cell for the rest.
    # A rule for register or tree takes both kinds. A cell that no rule takes is left out of every group, and
    # the sums then miss the figure. POWER_GROUPS names a file of other rules.
    set rules {
        tile spares gate {spare_* u_disp/spare_*}
        tile spares register {spare_* u_disp/spare_*}
        tile spares cell {spare_* u_disp/spare_*}
        top spares gate spare_*
        top spares register spare_*
        top spares cell spare_*
        tile clock_free_tree free_tree *
        tile clock_gates gate *
        tile clock_gated_trees gated_tree *
        tile candidate_input_registers register {cand_valid_s0* sector0_data_s0* sector12_data_s0*}
        tile other_free_registers free_register *
        tile gated_registers gated_register *
        tile combinational cell *
        top tiles macro u_tile*
        top clock_tree tree *
        top clock_gates gate *
        top list_input_registers register u_list_input*
        top merge_stage_registers register {u_merge_unit/compare_data_q* u_merge_unit/compare_valid_q* u_merge_unit/lower_wins_q* u_merge_unit/rank_q* u_merge_unit/rank_data_q* u_merge_unit/rank_valid_q* u_merge_unit/select_q* u_merge_unit/select_data_q*}
        top tx_output_registers register u_merge_unit/tx_*
        top register_block_registers register {u_register_block* u_register_port* u_power_control*}
        top other_registers register *
        top list_input_logic cell u_list_input*
        top merge_logic cell u_merge_unit*
        top register_block_logic cell {u_register_block* u_register_port* u_power_control*}
        top other_logic cell *
    }
    if {[setting POWER_GROUPS none] ne "none"} {
        set handle [open [input_file POWER_GROUPS] r]
        set rules [read $handle]
        close $handle
    }
    if {[llength $rules] % 4 != 0} {
        fail "the group rules are not a list of level, group, place and patterns"
    }

    # LIBRARIES
    set library_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            # The RVT SIMPLE library comes in two files, and the first by name is taken, as in the flow.
            read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
        }
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib*]] 0]
    }

    # DESIGN, PARASITICS AND ACTIVITY
    # The peak is sign-off's power run of one level: its database, TT parasitics, port loads and activity, with
    # the tiles as the macros of its Liberty at the top. The tile's flat names hold the divider, which only the
    # database matches to the parasitics. The operational workload is the project's run on the
    # whole chip, read from the activity copy and the constraints that its power script used.
    set scope activity_tb/dut
    if {$workload eq "peak"} {
        set run [setting POWER_SIGNOFF_RUN]
        set figures_file $run/report.json
        if {![file isfile $figures_file]} {
            fail "$run holds no sign-off report"
        }
        if {[info commands read_db] eq ""} {
            fail "the peak breakdown reads sign-off's database, which this timer cannot"
        }
        if {$level eq "top"} {
            read_liberty $run/power/macro0.lib
        }
        read_db $run/layout/final.odb
        set spef $run/parasitics/TT.spef
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef $spef
        sta::set_path_divider /
        set_cmd_units -time ns -capacitance pF -resistance kOhm
        source $run/power/ports.sdc
        namespace eval ::so {}
        source $run/activity/activity.tcl
    } else {
        set run [setting POWER_OPERATIONAL_RUN]
        set figures_file $run/power.txt
        read_verilog [input_file POWER_TILE_NETLIST]
        read_verilog [input_file POWER_TOP_NETLIST]
        link_design muon_sorter
        read_spef [input_file POWER_TOP_SPEF]
        set tile_spef [input_file POWER_TILE_SPEF]
        for {set tile 0} {$tile < 8} {incr tile} {
            read_spef -path u_tile$tile $tile_spef
        }
        set ::clock_tree_built 1
        set ::SIGNOFF_MODE func
        set ::SDC_SKIP_DRIVING_CELLS 0
        read_sdc [input_file POWER_SDC]
        set_propagated_clock [all_clocks]
        if {![file isfile $run/activity_timer.saif]} {
            fail "$run holds no activity copy of the operational power run"
        }
        read_saif -scope $scope $run/activity_timer.saif
    }
    puts "design, parasitics and activity read after [elapsed]"

    # FIGURE
    # The total that the breakdown must give again, and the share of it that is the top's own cells.
    if {$workload eq "peak"} {
        package require json
        set handle [open $figures_file r]
        set figures [dict get [json::json2dict [read $handle]] figures]
        close $handle
        foreach name {power_mw macro_power_mw} {
            if {![dict exists $figures $name]} {
                fail "$figures_file gives no $name"
            }
        }
        set figure_mw [dict get $figures power_mw]
        set macro_mw [dict get $figures macro_power_mw]
        set macro_count [llength [get_cells -quiet u_tile*]]
    } else {
        set figure_mw ""
        set handle [open $figures_file r]
        while {[gets $handle line] >= 0} {
            regexp {^POWER total_mw (\S+)$} $line -> figure_mw
        }
        close $handle
        if {![string is double -strict $figure_mw]} {
            fail "$figures_file gives no POWER total_mw line"
        }
        set macro_mw 0.0
        set macro_count 0
    }

    # ACTIVITY
    # Every pin of a cell with Liberty must carry the run's own activity (or its clock's, or a constant), so that
    # no figure rests on a default.
    set pins 0
    set defaulted 0
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] eq "NULL"} {
            continue
        }
        set pin_iterator [$instance pin_iterator]
        while {[$pin_iterator has_next]} {
            set pin [$pin_iterator next]
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            if {[lindex [get_property $pin activity] 2] ni {user saif vcd clock constant}} {
                incr defaulted
            }
        }
        $pin_iterator finish
    }
    $iterator finish
    puts "activity from the run on [expr {$pins - $defaulted}] of $pins pins"
    if {$pins == 0 || $defaulted > 0.01 * $pins} {
        fail "$defaulted of $pins pins carry no activity of the run"
    }

    # CLOCK NETWORK
    # Each clock port's net is followed through buffers and inverters to the clock pins of registers, gates and
    # macros. A gate's output starts a gated tree of its own, so a gate behind the region gate is counted as a
    # gate, and its registers belong to it.
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [plain $cell] 1
    }
    set place [dict create]
    set owner [dict create]
    set clock_pin [dict create]
    set strays {}
    set sinks [dict create]

    proc walk {net kind gate driver} {
        upvar #0 place place owner owner clock_pin clock_pin registers registers strays strays sinks sinks
        set iterator [$net connected_pin_iterator]
        set loads {}
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_hierarchical] && [$pin is_load] && [$pin instance] ne "NULL"} {
                lappend loads $pin
            }
        }
        $iterator finish
        foreach pin $loads {
            set instance [$pin instance]
            set name [plain $instance]
            if {[dict exists $place $name]} {
                continue
            }
            set library_cell [$instance liberty_cell]
            if {$library_cell eq "NULL"} {
                lappend strays $name
                continue
            }
            set cell_name [$library_cell name]
            if {[string match ICG* $cell_name]} {
                dict set place $name gate
                dict set owner $name $gate
                set output [$instance find_pin GCLK]
                if {$output ne "NULL" && [$output net] ne "NULL"} {
                    walk [$output net] gated $name $name
                }
            } elseif {[dict exists $registers $name]} {
                dict set place $name ${kind}_register
                dict set owner $name $gate
                dict set clock_pin $name $pin
                dict incr sinks $driver
            } elseif {[$library_cell is_buffer] || [$library_cell is_inverter]} {
                dict set place $name ${kind}_tree
                dict set owner $name $gate
                set pins [$instance pin_iterator]
                while {[$pins has_next]} {
                    set output [$pins next]
                    if {[$output is_driver] && [$output net] ne "NULL"} {
                        walk [$output net] $kind $gate $name
                    }
                }
                $pins finish
            } elseif {![string match *_ASAP7_75t_* $cell_name]} {
                dict set place $name macro
            } else {
                lappend strays $name
            }
        }
    }

    set clock_ports [setting POWER_CLOCK_PORTS [expr {$level eq "tile" ? "clk" : "clk cfg_clk"}]]
    foreach port_name $clock_ports {
        set port [get_ports -quiet $port_name]
        if {[llength $port] != 1} {
            fail "the design has no clock port $port_name"
        }
        set net [get_nets -quiet $port_name]
        if {[llength $net] != 1} {
            fail "the clock port $port_name has no net of its name"
        }
        walk $net free "" $port_name
    }
    if {[llength $strays] > 0} {
        fail "a clock reaches [llength $strays] cells that are no buffer, inverter, gate, register or macro, such as [lindex $strays 0]"
    }
    set counts [dict create]
    dict for {name kind} $place {
        dict incr counts $kind
    }
    puts "clock network: [join [lmap {kind count} $counts { format "%s %d" $kind $count }] ", "]"
    set off_clock 0
    dict for {name value} $registers {
        if {![dict exists $place $name]} {
            incr off_clock
        }
    }
    if {$off_clock > 0} {
        fail "$off_clock registers are reached by none of the clock ports $clock_ports"
    }

    # POWER BY CELL
    set scene [sta::cmd_scene]
    set power [dict create]
    set macros [dict create]
    set instances [dict create]
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set instance [$iterator next]
        if {[$instance liberty_cell] eq "NULL"} {
            continue
        }
        dict set power [plain $instance] [sta::instance_power $instance $scene]
        dict set instances [plain $instance] $instance
        if {![string match *_ASAP7_75t_* [[$instance liberty_cell] name]]} {
            dict set macros [plain $instance] 1
        }
    }
    $iterator finish
    puts "power of [dict size $power] cells read after [elapsed]"

    # CLOCK PINS
    # A register's clock pin power is read as its internal power with every other pin held still, duty kept,
    # so that only the clock edges are counted. The pins are set after every other figure has been read.
    # Reading an activity after a change makes the timer spread every activity again, so all are read first.
    set held {}
    set clock_density [dict create]
    dict for {name pin} $clock_pin {
        dict set clock_density $name [lindex [get_property $pin activity] 0]
        set pins [[$pin instance] pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {$other ne $pin && ![$other is_pwr_gnd] && [$other net] ne "NULL"} {
                lappend held $other [lindex [get_property $other activity] 1]
            }
        }
        $pins finish
    }
    foreach {other duty} $held {
        sta::set_power_pin_activity $other 0.0 $duty
    }
    set data_pins [expr {[llength $held] / 2}]
    set clock_pin_power [dict create]
    dict for {name pin} $clock_pin {
        dict set clock_pin_power $name [lindex [sta::instance_power [$pin instance] $scene] 0]
    }
    puts "clock pins of [dict size $clock_pin] registers read, $data_pins other pins held, after [elapsed]"

    # SUMS
    # Parts: internal, switching and leakage of the whole group, then the registers' clock pins. A gate's
    # switching is the power of its own output net, which is part of the tree behind it, so it moves there.
    proc add {key values} {
        upvar #0 sums sums
        if {![dict exists $sums $key]} {
            dict set sums $key {0 0.0 0.0 0.0 0.0}
        }
        set sum [dict get $sums $key]
        dict set sums $key [list [expr {[lindex $sum 0] + [lindex $values 0]}] \
            {*}[lmap a [lrange $sum 1 end] b [lrange $values 1 end] { expr {$a + $b} }]]
    }
    set sums [dict create]
    set gates [dict create]
    set cell_table [open $work/cells.tsv w]
    puts $cell_table "cell\tmaster\tplace\tgroup\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tregisters_driven"
    set unclassified 0
    set unclassified_w 0.0
    dict for {name values} $power {
        lassign $values internal switching leakage
        set tile_level [regexp {^u_tile[0-7]/(.*)$} $name -> local]
        if {$workload eq "peak" && $level eq "tile"} {
            set tile_level 1
            set local $name
        }
        if {!$tile_level} {
            set local $name
        }
        set cell_level [expr {$tile_level ? "tile" : "top"}]
        set kind [expr {[dict exists $place $name] ? [dict get $place $name] : "cell"}]
        if {[dict exists $registers $name] && $kind eq "cell"} {
            set kind free_register
        } elseif {[dict exists $macros $name]} {
            set kind macro
        }
        set pin_w [expr {[dict exists $clock_pin_power $name] ? [dict get $clock_pin_power $name] : 0.0}]
        set group ""
        foreach {rule_level rule_group rule_kind patterns} $rules {
            if {$rule_level ne $cell_level || ($rule_kind ne $kind && ![string match *_$rule_kind $kind])} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $local]} {
                    set group $rule_group
                    break
                }
            }
            if {$group ne ""} {
                break
            }
        }
        if {$group eq ""} {
            incr unclassified
            set unclassified_w [expr {$unclassified_w + $internal + $switching + $leakage}]
            continue
        }
        set sink_count [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : 0}]
        set instance [dict get $instances $name]
        puts $cell_table [join [list $name [[$instance liberty_cell] name] $kind $group $internal $switching $leakage $pin_w $sink_count] \t]
        if {$kind eq "gate"} {
            add [list $cell_level $group] [list 1 $internal 0.0 $leakage 0.0]
            set tree_group [expr {$cell_level eq "tile" ? "clock_gated_trees" : "clock_tree"}]
            add [list $cell_level $tree_group] [list 0 0.0 $switching 0.0 0.0]
        } else {
            add [list $cell_level $group] [list 1 $internal $switching $leakage $pin_w]
        }

        # Per gate: its own power, the tree behind it and its registers' clock pins.
        set gate_name [expr {$kind eq "gate" ? $name : ([dict exists $owner $name] ? [dict get $owner $name] : "")}]
        if {$gate_name ne ""} {
            set key [list $cell_level [regsub {^u_tile[0-7]/} $gate_name {}]]
            set entry {own 0.0 tree 0.0 pins 0.0 registers 0 clock_density 0.0 gated_density 0.0}
            if {[dict exists $gates $key]} {
                set entry [dict get $gates $key]
            }
            if {$kind eq "gate"} {
                dict set entry own [expr {[dict get $entry own] + $internal + $leakage}]
                dict set entry tree [expr {[dict get $entry tree] + $switching}]
                dict set entry clock_density [lindex [get_property [$instance find_pin CLK] activity] 0]
                dict set entry gated_density [lindex [get_property [$instance find_pin GCLK] activity] 0]
            } elseif {[string match *_tree $kind]} {
                dict set entry tree [expr {[dict get $entry tree] + $internal + $switching + $leakage}]
            } elseif {[string match *_register $kind]} {
                dict set entry pins [expr {[dict get $entry pins] + $pin_w}]
                dict incr entry registers
            }
            dict set gates $key $entry
        }
    }

    close $cell_table

    # CHECK
    # The groups must give the figure again: a cell left out of every group, or a run read with other activity
    # or parasitics, shows as a difference here.
    set own_w 0.0
    dict for {key values} $sums {
        set own_w [expr {$own_w + [lindex $values 1] + [lindex $values 2] + [lindex $values 3]}]
    }
    set own_mw [expr {1e3 * $own_w}]
    set total_mw [expr {$own_mw + $macro_mw}]
    puts [format "groups give %.3f mW of own cells and %.3f mW of tiles, %.3f mW in all; the figure is %.3f mW" \
        $own_mw $macro_mw $total_mw $figure_mw]
    if {$unclassified > 0} {
        puts [format "%d cells (%.3f mW) match no group rule" $unclassified [expr {1e3 * $unclassified_w}]]
    }
    if {abs($total_mw - $figure_mw) > 5e-4 + 1e-5 * $figure_mw} {
        fail [format "the groups add up to %.3f mW, the figure of %s is %.3f mW" $total_mw $figures_file $figure_mw]
    }

    # TABLE
    # Power in mW. A tile group of the operational run is the mean of the eight tiles.
    set tile_share [expr {$workload eq "operational" ? 8.0 : 1.0}]
    set lines {}
    lappend lines [format "BREAKDOWN %s %s, figure %.3f mW (%s)" $workload $level $figure_mw $figures_file]
    lappend lines [format "BREAKDOWN %-5s %-28s %7s %10s %10s %10s %10s %10s" level group cells internal switching leakage total clock_pins]
    foreach key [lsort [dict keys $sums]] {
        lassign [dict get $sums $key] count internal switching leakage pins
        set share [expr {[lindex $key 0] eq "tile" ? $tile_share : 1.0}]
        lappend lines [format "BREAKDOWN %-5s %-28s %7d %10.4f %10.4f %10.4f %10.4f %10.4f" {*}$key \
            [expr {round($count / $share)}] {*}[lmap value [list $internal $switching $leakage \
            [expr {$internal + $switching + $leakage}] $pins] { expr {1e3 * $value / $share} }]]
    }
    if {$macro_count > 0} {
        lappend lines [format "BREAKDOWN %-5s %-28s %7d %10s %10s %10s %10.4f %10s" top tiles_by_signoff $macro_count - - - $macro_mw -]
    }
    lappend lines [format "BREAKDOWN total_mw %.4f" $total_mw]
    set handle [open $report_file w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]

    # One line a gate, in uW: flops behind it, clock and gated clock edges a cycle, its own power, the tree
    # behind it and its flops' clock pins, all per tile.
    set gate_file [file rootname $report_file]_gates.tsv
    set handle [open $gate_file w]
    puts $handle "level\tgate\tflops\tclock_density\tgated_density\town_uw\ttree_uw\tclock_pins_uw"
    foreach key [lsort [dict keys $gates]] {
        set entry [dict get $gates $key]
        set share [expr {[lindex $key 0] eq "tile" ? $tile_share : 1.0}]
        puts $handle [format "%s\t%s\t%d\t%.4g\t%.4g\t%.3f\t%.3f\t%.3f" {*}$key \
            [expr {round([dict get $entry registers] / $share)}] \
            [dict get $entry clock_density] [dict get $entry gated_density] \
            {*}[lmap part {own tree pins} { expr {1e6 * [dict get $entry $part] / $share} }]]
    }
    close $handle
    puts "tables written to $report_file and $gate_file after [elapsed]"
    puts [format "PASS: %s breakdown of %s gives %.3f mW, the figure %.3f mW" $workload $level $total_mw $figure_mw]
} message]} {
    fail "the breakdown stopped: $message"
}
exit 0
