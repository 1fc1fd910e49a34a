# Clock arrival at every register at one corner, by the sign-off helper that the SDC sources.
proc clock_arrivals {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} { error "no clock arrivals of $clock at $corner" }
    dict get $found $corner
}

# Registers on port paths: the first registers that an input port reaches and the last registers before
# an output port. The clock and the inputs held constant by case analysis start no path.
proc port_registers {{constant_inputs {scan_en scan_disp_off}}} {
    set inputs [lmap port [all_inputs -no_clocks] { if {[get_full_name $port] in $constant_inputs} continue; set port }]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
    set found {}
    foreach pin $pins {
        set inst [$pin instance]
        if {[string match SDFH* [get_property $inst ref_name]]} { dict set found [get_full_name $inst] 1 }
    }
    dict keys $found
}

proc report_clock_figures {clock corner file} {
    set arrivals [clock_arrivals $clock $corner]
    set values [dict values $arrivals]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set port_low 1e9
    set port_high -1e9
    set port_count 0
    set by_name {}
    dict for {pin value} $arrivals { dict set by_name [string map {\\ ""} [get_full_name $pin]] $value }
    set constants [expr {[info exists ::test_constants] ? $::test_constants : {scan_en scan_disp_off}}]
    foreach name [port_registers $constants] {
        set pin [string map {\\ ""} "$name/CLK"]
        if {[dict exists $by_name $pin]} {
            set value [dict get $by_name $pin]
            set port_low [expr {min($port_low, $value - $mean)}]
            set port_high [expr {max($port_high, $value - $mean)}]
            incr port_count
        }
    }
    set line [format "clock %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps; %d port registers from %+.1f to %+.1f ps of the mean" \
        $clock $corner $count $low $high $mean [expr {$high - $low}] $port_count $port_low $port_high]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    list $high $port_low $port_high $port_count
}

# Largest slew at any register clock pin at one corner, in ps.
proc clock_pin_slew {clock corner} {
    set worst 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_slews -corner $corner -digits 2 $pin]
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] { set worst [expr {max($worst, $value)}] }
        incr count
    }
    if {$count == 0} { error "no register clock pins on $clock" }
    return $worst
}

# Every register clock pin must hang on a buffer of a built tree, or on a clock gate whose own clock pin
# does. A register or gate fed straight from the clock port has no tree.
proc clock_driver_gate {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}
proc on_built_tree {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
    set gate [clock_driver_gate $net]
    if {$gate eq ""} { return 1 }
    on_built_tree [[$gate findITerm CLK] getNet]
}
proc check_clock_tree_built {} {
    set bare {}
    set gated 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![on_built_tree [[$inst findITerm CLK] getNet]]} { lappend bare [$inst getName] }
    }
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr gated }
        }
    }
    puts [format "clock gates: %d, with %d registers on their own outputs" $gates $gated]
    if {[llength $bare]} { error "[llength $bare] registers have no clock tree, such as [lindex $bare 0]" }
    return $gated
}

# Insertion, port-register window and clock-pin slew against the stage's limits. A miss stops the stage.
proc check_clock_limits {clock file} {
    file delete $file
    set misses {}
    foreach corner $::corner_names {
        lassign [report_clock_figures $clock $corner $file] insertion port_low port_high port_count
        if {$port_count == 0} { error "no port registers found on $clock at $corner" }
        if {$corner eq "SS" && $insertion > $::insertion_limit} {
            lappend misses [format "insertion %.1f ps at SS is over %d ps" $insertion $::insertion_limit]
        }
        if {$corner in {SS FF} && ($port_low < -$::port_register_window || $port_high > $::port_register_window)} {
            lappend misses [format "port registers from %+.1f to %+.1f ps of the mean at %s, outside %d ps" \
                $port_low $port_high $corner $::port_register_window]
        }
    }
    set slew [clock_pin_slew $clock TT]
    set line [format "clock %s at TT: clock-pin slew at most %.1f ps, limit %d ps" $clock $slew $::clock_slew_limit]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {$slew > $::clock_slew_limit} { lappend misses [format "clock-pin slew %.1f ps at TT is over %d ps" $slew $::clock_slew_limit] }
    check_clock_tree_built
    if {[llength $misses]} { error "clock limits missed: [join $misses {; }]" }
}
