#!/usr/bin/env tclsh
# Worst timing paths of a sign-off run

if {[llength $argv] != 1} {
  puts stderr "usage: scripts/path_excerpts.tcl SIGNOFF_OUT"
  exit 2
}
set signoff_out [lindex $argv 0]
set wanted 5

# Proc to stop on a report that can't be read as expected
proc fail {text} {
  puts "path excerpts: FAIL, $text"
  exit 1
}

# Proc to read the paths of one timing report, each as a dict of its summary lines
proc read_paths {file path_type} {
  if {![file readable $file]} {
    fail "no report $file"
  }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set paths {}
  set path {}
  set previous ""
  foreach line $lines {
    set text [regsub -all { +} [string trim $line] " "]
    if {[string match "Startpoint:*" $text]} {
      if {[dict size $path]} {
        lappend paths $path
      }
      set path [dict create start $text]
    } elseif {![dict size $path]} {
    } elseif {[string match "Endpoint:*" $text]} {
      dict set path end $text
    } elseif {[string match "(*)" $text] && $previous in {start end}} {
      dict append path $previous " $text"
    } elseif {[regexp {^Path Group: (.+)$} $text -> group]} {
      dict set path group $group
    } elseif {[regexp {^Path Type: (.+)$} $text -> type]} {
      dict set path type $type
    } elseif {[regexp {^-?[0-9.]+ data (arrival|required) time$} $text -> which] && ![dict exists $path $which]} {
      dict set path $which $text
    } elseif {[dict exists $path arrival] && ![dict exists $path edge] &&
              [regexp {^-?[0-9.]+ (-?[0-9.]+) clock \S+ \((rise|fall) edge\)$} $text -> edge_time]} {
      dict set path edge $edge_time
    } elseif {[regexp {(-?[0-9.]+) [\^v] (\S+)/\S+ \(} $text -> time pin_owner]} {
      # Note the clock arrival at the start's and the end's clock pin, the first line that names each
      set side [expr {[dict exists $path arrival] ? "end" : "start"}]
      regexp {^\S+: (\S+)} [dict get $path $side] -> owner
      if {$pin_owner eq $owner && ![dict exists $path ${side}_clock]} {
        dict set path ${side}_clock $time
      }
    } elseif {[regexp {^(-?[0-9.]+) slack \((MET|VIOLATED)\)$} $text -> slack]} {
      dict set path slack $slack
      dict set path slack_line $text
    }
    set previous [expr {[string match "Startpoint:*" $text] ? "start" : [string match "Endpoint:*" $text] ? "end" : ""}]
  }
  if {[dict size $path]} {
    lappend paths $path
  }
  if {![llength $paths]} {
    fail "no path in $file"
  }
  foreach path $paths {
    foreach key {start end group type arrival required slack} {
      if {![dict exists $path $key]} {
        fail "a path in $file has no $key line: [dict get $path start]"
      }
    }
    if {[dict get $path type] ne $path_type} {
      fail "$file holds a [dict get $path type] path, not $path_type"
    }
  }
  return $paths
}

# Proc to print the worst paths of one report over all its path groups
proc excerpt {title relative path_type} {
  global signoff_out wanted
  set file [file join $signoff_out $relative]
  set paths [lsort -real -index end [lmap path [read_paths $file $path_type] { list $path [dict get $path slack] }]]
  set groups [lsort -unique [lmap item $paths { dict get [lindex $item 0] group }]]
  puts "$title: $relative, [llength $paths] paths in [llength $groups] groups ([join $groups {, }])"
  if {[llength $paths] < $wanted} {
    fail "$relative holds [llength $paths] paths, not $wanted"
  }
  set rank 0
  foreach item [lrange $paths 0 [expr {$wanted - 1}]] {
    set path [lindex $item 0]
    incr rank
    puts "  $rank. [dict get $path slack_line], group [dict get $path group]"
    puts "     [dict get $path start]"
    puts "     [dict get $path end]"
    puts "     [dict get $path arrival]; [dict get $path required]"
    set launch [expr {[dict exists $path start_clock] ? "[dict get $path start_clock] ns" : "none (a port)"}]
    set capture "none (a port)"
    if {[dict exists $path end_clock] && [dict exists $path edge]} {
      set capture [format "%.4f ns" [expr {[dict get $path end_clock] - [dict get $path edge]}]]
    }
    puts "     clock arrival at the start $launch, at the end $capture after its edge"
  }
  puts ""
}

if {![file isdirectory $signoff_out]} {
  fail "no sign-off folder $signoff_out"
}
puts "path excerpts: $signoff_out\n"
excerpt "Setup, func, ss" timing/func/ss_100C_1v60/setup.rpt max
excerpt "Hold, func, ff" timing/func/ff_n40C_1v95/hold.rpt min
excerpt "Hold, shift, ff" timing/shift/ff_n40C_1v95/hold.rpt min
