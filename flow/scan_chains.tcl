# Scan chains of the finished layout

source flow/setup.tcl
set stage [expr {[info exists ::env(CHAIN_STAGE)] ? $::env(CHAIN_STAGE) : "eco"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# Proc to tell a cell that only passes the chain on, a buffer or delay cell that repair added (1) or an inverter
# (-1), or neither (0)
proc passes_chain {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master_name]} {
    return 1
  }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv)[a-z0-9]*_[0-9]+$} $master_name]} {
    return -1
  }
  return 0
}

# Proc to find the next chain element behind a net: a scan flop's SCD, a lockup latch's D or a scan_out port,
# through buffers and pairs of inverters. An element reached through an odd number of inverters is marked.
proc chain_next {net} {
  set found {}
  set queue [list [list $net 1]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current sign
    if {[dict exists $visited [$current getName]]} {
      continue
    }
    dict set visited [$current getName] 1
    set kind_suffix [expr {$sign > 0 ? "" : "_inverted"}]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port$kind_suffix [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set passes [passes_chain [[$inst getMaster] getName]]
      if {$pin eq "SCD"} {
        lappend found [list flop$kind_suffix $inst]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        lappend found [list latch$kind_suffix $inst]
      } elseif {$pin eq "A" && $passes != 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$sign * $passes}]]
          }
        }
      }
    }
  }
  return $found
}

# Walk every chain from its scan_in
set rows {}
set failed 0
set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $chain_ports {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set latches {}
  set domains {}
  set end ""
  set seen {}
  while {$end eq ""} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set loads [lmap iterm [$net getITerms] {
        format "%s/%s (%s)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]
      }]
      puts "scan chains: MISS $port after $length flops: [llength $next] next elements on [$net getName] ([lrange $loads 0 5])"
      incr failed
      break
    }
    lassign [lindex $next 0] kind item
    if {[string match *_inverted $kind]} {
      puts "scan chains: MISS $port after $length flops: the next element is reached inverted"
      incr failed
      break
    }
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $seen [$item getName]]} {
      puts "scan chains: MISS $port loops at [$item getName]"
      incr failed
      break
    }
    dict set seen [$item getName] 1
    if {$kind eq "latch"} {
      lappend latches "[$item getName] ([[$item getMaster] getName])"
    } else {
      incr length
      dict incr domains [lindex [clock_trace [$item findITerm CLK]] 0]
    }
    set net [[$item findITerm Q] getNet]
  }
  if {$end eq ""} {
    continue
  }
  set domain_text [join [lmap {domain count} $domains {format "%s %d" $domain $count}] "; "]
  lappend rows [list $port $end $length [join $latches "; "] $domain_text]
  puts [format "scan chains: %-12s to %-13s %5d flops, lockup: %s; domains: %s" $port $end $length \
    [expr {[llength $latches] ? [join $latches "; "] : "none"}] $domain_text]
}

# Count every scan flop once over the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ 0 {*}[lmap row $rows {lindex $row 2}]]
puts "scan chains: [llength $rows] chains hold $chained of $scan_flops scan flops"
if {$chained != $scan_flops || [llength $rows] == 0} {
  incr failed
}

set table [expr {[info exists ::env(CHAIN_TABLE)] ? $::env(CHAIN_TABLE) : "$build/analysis/scan_chains.csv"}]
file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "scan_in,scan_out,flops,lockup_latch,clock_domains"
foreach row $rows {
  puts $handle [join [lmap item $row {expr {[string match {*[,;]*} $item] ? "\"$item\"" : $item}}] ,]
}
close $handle
puts "scan chains: table in $table"
exit [expr {$failed ? 1 : 0}]
