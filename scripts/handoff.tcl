source flow/$::env(FLOW_BLOCK)/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

set ::clock_tree_built 1
read_db $db_dir/6_final.odb

# NETLIST WITH SUPPLIES
if {$mode eq "func"} {
  write_verilog -include_pwr_gnd $handoff_dir/${block_name}_supplies.v
}

# SPARE MAP
# One line a spare: its master, the lower-left corner of its cell in um, its supply and clock, and its cluster.
# The clock of a cluster with a spare gate is traced from that gate's clock pin to a port or a clock gate.
# Clusters without a gate take the clock that the gates of their type have, or else the type's own: cfg_clk
# for c, the region gate's clock for r and clk for the rest.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set spares {}
  set cluster_clocks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(u_disp/)?spare_(([a-z])\d{3})_([a-z0-9]+?)\d+$} [$inst getName] -> prefix cluster type kind]} {
      continue
    }
    lappend spares [list $inst $prefix$cluster $type [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root eq ""} {
        error "spare map: the clock of [$inst getName] has no root"
      }
      dict set cluster_clocks $prefix$cluster $root
      dict set cluster_clocks $type $root
    }
  }
  if {![llength $spares]} {
    error "spare map: no spare cells in $db_dir/6_final.odb"
  }
  set channel [open $handoff_dir/${block_name}_spares.tsv w]
  puts $channel [join {instance master llx_um lly_um supply clock cluster} \t]
  foreach entry [lsort -dictionary -index 3 $spares] {
    lassign $entry inst cluster type
    set supply [[$inst findITerm VDD] getNet]
    if {$supply eq "NULL"} {
      error "spare map: [$inst getName] has no supply on VDD"
    }
    if {[dict exists $cluster_clocks $cluster]} {
      set clock [dict get $cluster_clocks $cluster]
    } elseif {[dict exists $cluster_clocks $type]} {
      set clock [dict get $cluster_clocks $type]
    } else {
      set clock [expr {[dict exists {c cfg_clk r u_disp_clock_gate/u_cell/GCLK} $type] ? [dict get {c cfg_clk r u_disp_clock_gate/u_cell/GCLK} $type] : "clk"}]
    }
    set box [$inst getBBox]
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [dbu [$box xMin]]] \
      [format %.3f [dbu [$box yMin]]] [$supply getName] $clock $cluster] \t]
  }
  close $channel
  puts "spare map: [llength $spares] spares in $handoff_dir/${block_name}_spares.tsv"
}

# RESOLVED CONSTRAINTS
# The parasitics go in before the constraints, as in sign-off, so that the port budgets pick their reference
# register from the routed clock arrivals.
read_spef $build_dir/final/$block_name.spef
set ::SIGNOFF_MODE $mode
read_constraints $sdc_file
set_propagated_clock [all_clocks]
write_sdc -digits 4 $handoff_dir/${block_name}_$mode.sdc
