source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_stage 4_cts
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PLACED TIMING
# Routing does not recover more than about 5% of the period, so a worse start stops here.
estimate_parasitics -placement
read_functional_constraints -placement
set placed_slack [worst_slack_ps max]
if {$placed_slack < -46.0} {
  error "placed setup slack $placed_slack ps is below -46 ps"
}

# GLOBAL ROUTE
set_layer_adjustments
set congestion_report [file join $report_dir 5_route_congestion.rpt]
global_route -congestion_iterations 50 -verbose -congestion_report_file $congestion_report
estimate_parasitics -global_routing
read_functional_constraints -global_routing
report_stage 5_global_route

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
file delete $congestion_report
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_global_route_repaired

# HOT SPOTS
# The router ends its rounds once every edge has a free track, which can leave edges one track over the
# adjusted capacity. The cells in and beside those gcells are padded and legalized again, and the nets that
# move are routed again around the rest.
set spread_rounds [setting SPREAD_ROUNDS 8]
for {set round 1} {$round <= $spread_rounds && [file exists $congestion_report]} {incr round} {
  set channel [open $congestion_report]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $channel]]
  close $channel
  set reach [um 1.5]
  set hot {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach {match x0 y0 x1 y1} $boxes {
      if {[$cell xMax] >= [um $x0] - $reach && [$cell xMin] <= [um $x1] + $reach &&
          [$cell yMax] >= [um $y0] - $reach && [$cell yMin] <= [um $y1] + $reach} {
        lappend hot [$inst getName]
        break
      }
    }
  }
  set_placement_padding -instances [get_cells $hot] -left 3 -right 3
  global_route -start_incremental
  file delete $congestion_report
  detailed_placement
  global_route -end_incremental
  puts "route: round $round spread [llength $hot] cells at [expr {[llength $boxes] / 5}] overflowed gcells"
}
estimate_parasitics -global_routing
report_stage 5_global_route_spread
save_stage 5_1_grt

# OVERFLOW
# The global router writes its congestion report only when gcells are over their adjusted capacity, so a
# report that exists must list them. The adjustments hold back up to half of each layer's tracks for pin
# access, and the router ends its rounds with some gcells one or two tracks over that reserve (top-25 to
# top-36). A route whose every gcell is at most MAX_GCELL_OVERFLOW tracks over the adjusted capacity goes on
# to detailed routing, which must then leave no violation; top-25 routed clean from 363 such gcells.
set max_gcell_overflow [setting MAX_GCELL_OVERFLOW 3]
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set text [read $channel]
  close $channel
  set edges 0
  set tracks 0
  set worst 0
  foreach {match over} [regexp -all -inline {congestion:(\d+)} $text] {
    incr edges
    incr tracks $over
    if {$over > $worst} {
      set worst $over
    }
  }
  if {$edges == 0} {
    error "$congestion_report lists no gcell"
  }
  if {$worst > $max_gcell_overflow} {
    error "global route leaves $tracks tracks over the adjusted capacity in $edges gcells, $worst in the worst"
  }
  puts "route: $tracks tracks over the adjusted capacity in $edges gcells, at most $worst in one, within the reserve"
} else {
  puts "route: no gcell over its adjusted capacity"
}

# DETAILED ROUTE
set drc_report [file join $report_dir 5_route_drc.rpt]
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
set channel [open $drc_report]
set violations [regexp -all {violation type} [read $channel]]
close $channel
check_antennas -report_file [file join $report_dir 5_route_antennas.rpt]

# A layout with router violations is kept under another name for a look, and the stage fails.
if {$violations > 0} {
  save_stage 5_route_failed
  error "detailed routing leaves $violations violations"
}
puts "route: no violations left by the detailed router"
save_stage 5_route
