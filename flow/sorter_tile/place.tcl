source flow/sorter_tile/setup.tcl
open_stage 2_floorplan
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set place_density [expr {$utilization + 0.1}]

# FIRST GLOBAL PLACEMENT
# Only for the order of the scan chains.
global_placement -density $place_density -skip_io

# SCAN CHAINS
# Always-on chains take every flop outside u_disp, displaced chains the flops of u_disp. An always-on chain
# leaves through an AND gate with scan_en, so its port is 0 outside shift. The last flop of a displaced chain
# leaves through a copy of a clamp gate, so the chain output is 0 while the clamps are set.
set enable_net [input_port_net scan_en]
set always_on [lmap inst [scan_flops .] { if {[$inst getGroup] ne "NULL"} continue; set inst }]
set displaced [lmap inst [scan_flops .] { if {[$inst getGroup] eq "NULL"} continue; set inst }]
set lengths {}
set chain 0
foreach flops [spare_last [scan_order $always_on $scan_chains $row_height]] {
    set last [scan_stitch_chain $flops [input_port_net "scan_in\[$chain\]"] $enable_net $scan_avoid_last]
    drive_scan_output "scan_out\[$chain\]" $last $enable_net
    lappend lengths "scan_out\[$chain\]" [llength $flops]
    incr chain
}

set clamp_nets {}
foreach inst [$block getInsts] {
    if {![string match u_disp_clamp/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict incr clamp_nets [[$iterm getNet] getName] }
    }
}
set control_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $clamp_nets] 0]
set control_net [$block findNet $control_name]
set clamp_example ""
foreach iterm [$control_net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_disp_clamp/* [$inst getName]] && [llength [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }]] == 2} {
        set clamp_example $inst
        set control_pin [[$iterm getMTerm] getName]
        break
    }
}
if {$clamp_example eq ""} { error "no two-input clamp gate on $control_name in u_disp_clamp" }
set clamp_master [$clamp_example getMaster]
foreach mterm [$clamp_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} { set clamp_output [$mterm getName] } elseif {[$mterm getName] ne $control_pin} { set clamp_data [$mterm getName] }
}
puts "scan: displaced chains leave through [$clamp_master getName] ($clamp_data, $control_pin on $control_name)"

set chain 0
foreach flops [spare_last [scan_order $displaced $scan_chains_disp $row_height]] {
    set last [scan_stitch_chain $flops [input_port_net "scan_in_disp\[$chain\]"] $enable_net $scan_avoid_last]
    set clamp [odb::dbInst_create $block $clamp_master "u_disp_clamp/scan_clamp_$chain"]
    set clamped [odb::dbNet_create $block "u_disp_clamp/scan_out_disp_$chain"]
    [$clamp findITerm $clamp_data] connect $last
    [$clamp findITerm $control_pin] connect $control_net
    [$clamp findITerm $clamp_output] connect $clamped
    lassign [[lindex $flops end] getLocation] x y
    $clamp setLocation $x $y
    $clamp setPlacementStatus PLACED

    # The chain ends on a spare flop, which no functional edge loads, so once the region is released the port
    # is also held at 0 outside shift, as the always-on chains' ports are.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_disp_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_disp_gated_$chain"]
    [$gate findITerm A] connect $clamped
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # The clamp gate is held against repair, so buffer_ports leaves its port alone. It gets its buffer here.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_disp_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_out_disp_buffered_$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    drive_output_port "scan_out_disp\[$chain\]" $buffered
    lappend lengths "scan_out_disp\[$chain\]" [llength $flops]
    incr chain
}
write_chain_report $report_dir/scan_chains.rpt $lengths
foreach {name length} $lengths { puts "scan: chain $name has $length flops" }
global_connect
connect_region_supply
spare_hold

# CLAMPS
# Every net that leaves u_disp, and the clamp gate that reads it, stays as synthesis built it. Repair would
# otherwise fold a clamp into the logic behind it or put a buffer between the region and its clamp.
set held_nets 0
set held_gates 0
foreach inst [[region_group] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set outside [lmap load [$net getITerms] {
            set peer [$load getInst]
            if {[$peer getGroup] ne "NULL" || ![$load isInputSignal]} continue
            set peer
        }]
        if {![llength $outside]} continue
        $net setDoNotTouch 1
        incr held_nets
        foreach gate $outside {
            if {![string match u_disp_clamp/* [$gate getName]]} { error "[$net getName] leaves u_disp into [$gate getName], not a clamp" }
            $gate setDoNotTouch 1
            incr held_gates
        }
    }
}
puts "clamps: $held_nets nets out of u_disp and $held_gates clamp gates held"

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that no port meets logic directly. Ports held by
# case analysis and the clock get none.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIMING-DRIVEN PLACEMENT
# scan_en reaches every flop, so a fanout limit gives it a buffer tree in repair_design.
set_max_fanout 24 [current_design]
global_placement -density $place_density -skip_io -timing_driven -incremental
estimate_parasitics -placement
repair_design
join_region_group
global_connect
connect_region_supply
detailed_placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
join_region_group
global_connect
connect_region_supply
detailed_placement
check_placement
spare_summary
spare_reach_report $report_dir/3_place_spares.rpt

# CHECKS
estimate_parasitics -placement
check_setup -verbose > $report_dir/3_place_check_setup.rpt
set channel [open $report_dir/3_place_check_setup.rpt]
set text [read $channel]
close $channel
if {[regexp {unconstrained endpoint} $text]} { error "unconstrained endpoints, see $report_dir/3_place_check_setup.rpt" }
foreach net {VDD VSS VDD_DISP} { check_power_grid -net $net }
report_stage 3_place

save_stage 3_place
write_def $db_dir/3_place.def
write_verilog $db_dir/3_place.v
