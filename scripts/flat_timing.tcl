# Flat timing of the whole chip in one timer session per mode and corner: the top's and the tile's final
# netlists linked together, each level's parasitics, and the top's constraints.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        puts "FAIL (the check could not run)"
        exit 2
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "error: missing file $path"
        puts "FAIL (the check could not run)"
        exit 2
    }
    return $path
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
set top_netlist [need_file [setting FLAT_TOP_NETLIST]]
set tile_netlist [need_file [setting FLAT_TILE_NETLIST]]
set top_spef [need_file [setting FLAT_TOP_SPEF]]
set tile_spef [need_file [setting FLAT_TILE_SPEF]]
set sdc_file [need_file [setting FLAT_SDC]]

# LIMITS
set tile_insertion_limit 350.0      ;# ps from the tile clk pin
set chip_insertion_limit 590.0      ;# ps from the chip clk pin
set skew_limit 100.0                ;# ps over every clk register of the chip

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        # The RVT fast corner has two SIMPLE files, and the first by name is taken as at every other corner.
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib*]] 0]
}

# DESIGN AND PARASITICS
read_verilog $tile_netlist
read_verilog $top_netlist
link_design muon_sorter
read_spef $top_spef
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $tile_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SDC_SKIP_DRIVING_CELLS 0
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# In shift, scan_en holds every clock gate's test enable at 1, and the timer then passes no clock edge
# through the gate. The constant goes on the scan flops' SE pins instead, so the gates' SE pins stay free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    if {[llength $scan_pins] == 0} {
        puts "error: no scan flop SE pin found"
        puts "FAIL (the check could not run)"
        exit 2
    }
    set_case_analysis 1 $scan_pins
    # scan_en stays at 1 through the whole mode, so no path starts from it here.
    set_false_path -from [get_ports scan_en]
}

proc ps {seconds} { expr {$seconds * 1e12} }

proc late_rise {pin} {
    set worst ""
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} { set worst [ps [$path arrival]] }
    }
    return $worst
}

set results {}
proc judge {name passed figure} {
    lappend ::results $passed
    puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $name $figure]
}

report_worst_slack -max > /dev/null
puts "mode $mode, corner $corner"

# INSERTION AND SKEW
# The tile pin itself is no timing node once the levels are linked, so the tile's insertion is counted
# from the inputs of the first cells on its clk net, which leaves out the few ps of wire from the pin.
set clock_pins [all_registers -clock clk -clock_pins]
if {[llength $clock_pins] == 0} {
    puts "error: no register on clk"
    puts "FAIL (the check could not run)"
    exit 2
}
set tile_roots {}
for {set tile 0} {$tile < 8} {incr tile} {
    set earliest ""
    foreach pin [get_pins -of_objects [get_nets u_tile$tile/clk] -filter "direction == input"] {
        if {![string match u_tile$tile/* [get_full_name $pin]]} continue
        set arrival [late_rise $pin]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} { set earliest $arrival }
    }
    if {$earliest eq ""} {
        puts "error: no clock arrival at the clk net of u_tile$tile"
        puts "FAIL (the check could not run)"
        exit 2
    }
    dict set tile_roots $tile $earliest
}

set chip_worst 0.0
set chip_worst_pin ""
set lowest ""
set highest ""
set tile_worst 0.0
set tile_worst_pin ""
set counted 0
foreach pin $clock_pins {
    set arrival [late_rise $pin]
    if {$arrival eq ""} continue
    incr counted
    set name [get_full_name $pin]
    if {$arrival > $chip_worst} { set chip_worst $arrival; set chip_worst_pin $name }
    if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival }
    if {$highest eq "" || $arrival > $highest} { set highest $arrival }
    if {[regexp {^u_tile(\d)/} $name -> tile]} {
        set insertion [expr {$arrival - [dict get $tile_roots $tile]}]
        if {$insertion > $tile_worst} { set tile_worst $insertion; set tile_worst_pin $name }
    }
}
if {$counted == 0} {
    puts "error: no clock arrival at any register"
    puts "FAIL (the check could not run)"
    exit 2
}
set skew [expr {$highest - $lowest}]
puts [format "clk registers %d of %d with an arrival; tile roots %s ps" $counted [llength $clock_pins] \
    [join [lmap {tile value} $tile_roots { format %.0f $value }] " "]]

# Every register gets a clock edge, but for the displaced regions' registers in railoff, whose region gate
# is held off, and the spare flops. A spare gate's enable is on its cluster's tie-low cell, and here the tie's
# constant outweighs the case analysis that opens the gate in each level's own SDC, so its flops see no edge.
# Each level's sign-off times them with the gates open, and they have no path across the tile boundary.
set unclocked {}
set spares_unclocked 0
foreach pin $clock_pins {
    if {[late_rise $pin] ne ""} continue
    set name [get_full_name $pin]
    if {$mode eq "railoff" && [regexp {^u_tile\d/u_disp/} $name]} continue
    if {[regexp {(^|/)spare_[a-z]\d+_dff\d+/CLK$} $name]} {
        incr spares_unclocked
        continue
    }
    lappend unclocked $name
}
puts "spare flops without a clock edge, left to each level's sign-off: $spares_unclocked"
judge "every register clocked" [expr {[llength $unclocked] == 0}] \
    [format "%d registers without a clock edge%s" [llength $unclocked] \
        [expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]]
judge "insertion from the tile pin" [expr {$tile_worst <= $tile_insertion_limit}] \
    [format "%.1f ps at %s, limit %.0f ps" $tile_worst $tile_worst_pin $tile_insertion_limit]
judge "insertion from the chip pin" [expr {$chip_worst <= $chip_insertion_limit}] \
    [format "%.1f ps at %s, limit %.0f ps" $chip_worst $chip_worst_pin $chip_insertion_limit]
judge "skew over all registers" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps (late arrivals %.1f to %.1f ps), limit %.0f ps" $skew $lowest $highest $skew_limit]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
judge "setup" [expr {$setup >= 0}] [format "worst slack %.1f ps, TNS %.1f ps" $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
judge "hold" [expr {$hold >= 0}] [format "worst slack %.1f ps" $hold]
if {$setup < 0} { report_checks -path_delay max -format full_clock_expanded -digits 1 }
if {$hold < 0} { report_checks -path_delay min -format full_clock_expanded -digits 1 }

# GATED AND FREE REGISTERS
# Hold between registers behind a clock gate and registers on the free clock, both ways: the gate's delay
# and the tree behind it move one side's clock against the other's.
# A register is gated when the first cell on its clock path that is not a buffer or inverter is a clock
# gate. The walk goes back through the clock buffers of its own level.
proc clock_driver {pin} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {![get_property $driver is_hierarchical]} { return $driver }
    }
    return ""
}
set gate_of {}
proc behind_gate {pin} {
    set driver [clock_driver $pin]
    if {$driver eq ""} { return 0 }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[dict exists $::gate_of $name]} { return [dict get $::gate_of $name] }
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
        set result 1
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set result [behind_gate [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    } else {
        set result 0
    }
    dict set ::gate_of $name $result
    return $result
}
set gated_regs {}
set free_regs {}
foreach pin $clock_pins {
    set inst [get_cells -of_objects $pin]
    if {[behind_gate $pin]} { lappend gated_regs $inst } else { lappend free_regs $inst }
}
if {[llength $gated_regs] == 0 || [llength $free_regs] == 0} {
    puts "error: [llength $gated_regs] gated and [llength $free_regs] free registers found"
    puts "FAIL (the check could not run)"
    exit 2
}
foreach {label from to} [list "free to gated" $free_regs $gated_regs "gated to free" $gated_regs $free_regs] {
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        judge "hold $label" 1 "no path"
        continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    judge "hold $label" [expr {$slack >= 0}] [format "worst slack %.1f ps at %s (%d gated, %d free registers)" \
        $slack [get_full_name [[$path vertex] pin]] [llength $gated_regs] [llength $free_regs]]
}

# EDGE LINKS
# Hold between neighbouring tiles, reported apart because each tile alone sees only its budget.
set link_pins [get_pins {u_tile*/edge_in_valid* u_tile*/edge_in_data* u_tile*/edge_kill_in*}]
set link_ends [find_timing_paths -path_delay min -through $link_pins -group_path_count 1000 -endpoint_path_count 1]
if {[llength $link_ends] == 0} {
    puts "error: no path through the edge link pins"
    puts "FAIL (the check could not run)"
    exit 2
}
set link_worst ""
foreach end $link_ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$link_worst eq "" || $slack < $link_worst} { set link_worst $slack; set link_path $end }
}
judge "hold on edge links" [expr {$link_worst >= 0}] \
    [format "worst slack %.1f ps over %d endpoints, at %s" $link_worst [llength $link_ends] [get_full_name [[$link_path vertex] pin]]]
report_checks -path_delay min -through $link_pins -format full_clock_expanded -digits 1

if {[lsearch $results 0] >= 0} {
    puts "FAIL: flat timing, mode $mode, corner $corner"
    exit 1
}
puts "PASS: flat timing, mode $mode, corner $corner"
exit 0
