# Slack of the paths that the sector mask ECO changes, in one flat timer session per mode and corner: the
# rx inputs into the tiles' candidate registers, the mask flops into the tiles, and the write and read
# paths of the mask registers. The netlists, parasitics and constraints are those of flat_timing.tcl.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        puts "FAIL (the check could not run)"
        exit 2
    }
    return $::env($name)
}

set corner [setting FLAT_CORNER]
set mode [setting SIGNOFF_MODE]
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
    if {![file exists [setting $name]]} {
        puts "error: missing file [setting $name]"
        puts "FAIL (the check could not run)"
        exit 2
    }
}

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
    read_liberty [lindex [lsort [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib*]] 0]
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design muon_sorter
read_spef $::env(FLAT_TOP_SPEF)
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile $::env(FLAT_TILE_SPEF)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SDC_SKIP_DRIVING_CELLS 0
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PATH GROUPS
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    set path [lindex $paths 0]
    return [format "%.1f ps (%s to %s)" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Arrival at the nets of the tiles' cand_valid pins, latest at the setup side and earliest at the hold side,
# from the drivers of those nets: the top's share of the rx budget. It is read last.
proc pin_arrival {pin side} {
    set worst ""
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            if {$path eq "NULL"} continue
            set value [expr {[$path arrival] * 1e12}]
            if {$worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}
set mask_flops [get_cells u_register_block.sector_mask_*]
set east_flops [get_cells {u_register_block.sector_mask_north_q[9]* u_register_block.sector_mask_north_q[1[01]]* u_register_block.sector_mask_south_q[012]*}]
set read_flops [get_cells {u_register_block.core_rdata*}]
puts "mode $mode, corner $corner, [llength $mask_flops] mask flops"
foreach side {max min} {
    set kind [dict get {max setup min hold} $side]
    puts "rx_valid $kind: [worst $side -from [get_ports rx_valid*]]"
    puts "rx_data $kind: [worst $side -from [get_ports rx_data*]]"
    puts "rx_strobe $kind: [worst $side -from [get_ports rx_strobe]]"
    if {[llength $mask_flops]} {
        puts "mask to tiles $kind: [worst $side -from $mask_flops -through [get_pins u_tile*/cand_valid*]]"
        puts "mask write $kind: [worst $side -to $mask_flops]"
        puts "mask write east $kind: [worst $side -to $east_flops]"
        puts "mask read $kind: [worst $side -from $mask_flops -to $read_flops]"
        puts "mask read east $kind: [worst $side -from $east_flops -to $read_flops]"
    }
    puts "read data $kind: [worst $side -to $read_flops]"
}

# Each mask flop into the tiles' candidate registers, hold side.
foreach flop $mask_flops {
    puts "mask flop hold: [worst min -from $flop -through [get_pins u_tile*/cand_valid*]]"
}
# The mask flops' own arcs are switched off first, so that the arrival is the rx inputs' alone.
if {[llength $mask_flops]} { set_disable_timing $mask_flops }
report_worst_slack -max > /dev/null
set drivers {}
foreach pin [get_pins u_tile*/cand_valid*] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
    }
}
foreach side {max min} {
    set worst ""
    set worst_pin ""
    dict for {name driver} $drivers {
        set value [pin_arrival $driver $side]
        if {$value eq ""} continue
        if {$worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst)} {
            set worst $value
            set worst_pin $name
        }
    }
    if {$worst eq ""} {
        puts "error: no arrival at the drivers of the cand_valid pins"
        puts "FAIL (the check could not run)"
        exit 2
    }
    puts [format "cand_valid %s arrival from rx_valid: %.1f ps at %s, %d drivers" $side $worst $worst_pin [dict size $drivers]]
}

puts "DONE"
