# Clock tree

source flow/setup.tcl
read_stage place
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Build the trees: the trunk from core_clk to the gate cluster and the root registers, one tree below each
# regional gate, and the reg_clk tree on the north side
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_tree_skew
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement

# Proc to name the region of a register's clock pin: the regional gate above it, root, or reg_clk
proc clock_region {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk" ? "root" : [$bterm getName]}]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_gate_([a-z]+)\.u_cell$} [$inst getName] -> region]} {
      return $region
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Proc to measure each region's latencies at the slow corner, midway between early and late
proc region_latencies {} {
  set block [ord::get_db_block]
  set found {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    if {$corner ne "ss_100C_1v60"} {
      continue
    }
    dict for {pin latency} $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      dict lappend found [clock_region $iterm] $latency
    }
  }
  return $found
}

# Proc to print each region's latency range
proc report_regions {label} {
  dict for {region values} [region_latencies] {
    set values [lsort -real $values]
    puts [format "clock: %-8s %-7s %5d sinks, latency %.3f to %.3f ns, mean %.3f ns" $label $region [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
report_regions built

# Proc to give a region's mean latency at the slow corner
proc region_mean {region} {
  set values [dict get [region_latencies] $region]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Proc to pad a list of clock nets with one delay cell each, kept only if the region stays under the target
proc pad_nets {region nets cell} {
  global clock_latency_target
  set inserted {}
  foreach net $nets {
    lappend inserted [insert_buffer -buffer_cell $cell -net $net -buffer_name clock_pad_$region -net_name clock_pad_$region]
  }
  estimate_parasitics -placement
  if {[region_mean $region] > $clock_latency_target + 0.05} {
    remove_buffers $inserted
    estimate_parasitics -placement
    return 0
  }
  return 1
}

# Proc to list the nets to pad for a region: the net below a regional gate, or the root registers' leaf nets
proc region_pad_nets {region} {
  set block [ord::get_db_block]
  if {$region ne "root"} {
    return [list [[[[$block findInst u_gate_$region.u_cell] findITerm GCLK] getNet] getName]]
  }
  set nets {}
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    dict for {pin latency} $pins {
      set iterm [$block findITerm [get_full_name $pin]]
      if {[clock_region $iterm] eq "root"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Pad each region up to the target latency, with the largest delay cells first. A gated region is padded
# once below its gate, so that the gates keep seeing the clock about 3 ns before the registers; the root
# registers are padded on each of their leaf nets.
foreach region {search cfo xcorr avg root} {
  set pads 0
  foreach cell $clock_delay_buffers {
    while {$pads < 16 && [pad_nets $region [region_pad_nets $region] $cell]} {
      incr pads
    }
  }
  puts [format "clock: %d pad levels in region %s, mean latency %.3f ns" $pads $region [region_mean $region]]
}
detailed_placement
estimate_parasitics -placement
report_regions padded

# Repair timing against the built tree, then legalize
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -digits 3 > $build/cts_paths.rpt
write_stage cts
