# Scratch routing of the metal-only ECO's nets

source flow/setup.tcl
source flow/metal_eco_wires.tcl
set started [clock seconds]
set wires_file $::env(ECO_ROUTE_WIRES)
file delete $wires_file

# Read the reconnected layout from its DEF; the same scratch session from the database stops in the router
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]

# Read the nets to route: those of the patch, with no wire yet, and any that may give way, with their wires
set routed {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    puts "metal eco route: FAIL, no net $name in $::env(ECO_ROUTE_DEF)"
    exit 1
  }
  dict set routed $name 1
}
close $handle

# Make every other net special, with its wire as special wiring, which the router keeps as it is
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        odb::dbSBox_create $special_wire [$shape getTechVia] {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco route: [dict size $routed] nets to route, $held nets held with $shapes shapes"

# Keep the new wires two tracks clear of each clock wire on its layer, since extraction counts a new neighbour into
# the clock net's capacitance: a wire of the patch beside clock wires moved a latest clock pin by 6 ps with every
# clock wire held. Each clock wire gets a copy widened on every side, so that the router still reaches the pins to
# route in one of two ways (ECO_CLOCK_CLEAR):
# - drop, the stage's way: a copy that would come within its reach of such a pin is left out whole. On the
#   correlator floor's patch a net that gave way then ran 241 um beside a met4 trunk of the xcorr tree, 0.645 um
#   from it, which added 12.7 fF to that trunk and moved the latest clock pin by 7 ps.
# - holes: the copy is kept but for a hole around each such pin. On the same patch the router then left a short and
#   two antenna violations after three tries, with 54 nets giving way for the stage's 22.
set clock_clear [expr {[info exists ::env(ECO_CLOCK_CLEAR)] ? $::env(ECO_CLOCK_CLEAR) : "drop"}]
if {$clock_clear ni {drop holes}} {
  puts "metal eco route: FAIL, ECO_CLOCK_CLEAR is $clock_clear, not drop or holes"
  exit 1
}
set clock_clear_tracks 2
set pin_boxes {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Proc to take some holes out of a box: the pieces of the box that no hole covers, as boxes
proc box_minus_holes {box holes} {
  if {![llength $holes]} {
    return [list $box]
  }
  lassign $box x1 y1 x2 y2
  set rest [lrange $holes 1 end]
  lassign [lindex $holes 0] hx1 hy1 hx2 hy2
  if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} {
    return [box_minus_holes $box $rest]
  }
  set pieces {}
  if {$hx1 > $x1} {
    lappend pieces [list $x1 $y1 $hx1 $y2]
  }
  if {$hx2 < $x2} {
    lappend pieces [list $hx2 $y1 $x2 $y2]
  }
  set mx1 [expr {max($x1, $hx1)}]
  set mx2 [expr {min($x2, $hx2)}]
  if {$hy1 > $y1} {
    lappend pieces [list $mx1 $y1 $mx2 $hy1]
  }
  if {$hy2 < $y2} {
    lappend pieces [list $mx1 $hy2 $mx2 $y2]
  }
  set result {}
  foreach piece $pieces {
    lappend result {*}[box_minus_holes $piece $rest]
  }
  return $result
}

set handle [open $::env(ECO_ROUTE_CLOCKS)]
set clock_names [split [string trim [read $handle]] "\n"]
close $handle
set cleared 0
set holed 0
foreach name $clock_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [dict exists $routed $name]} {
    continue
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set reach [expr {$clock_clear_tracks * [$layer getPitch]}]
      set widened [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
        [expr {[$box yMax] + $reach}]]
      set holes {}
      foreach pin_box $pin_boxes {
        lassign $pin_box pin_x1 pin_y1 pin_x2 pin_y2
        set hole [list [expr {$pin_x1 - $reach}] [expr {$pin_y1 - $reach}] [expr {$pin_x2 + $reach}] \
          [expr {$pin_y2 + $reach}]]
        lassign $hole hx1 hy1 hx2 hy2
        lassign $widened x1 y1 x2 y2
        if {$hx2 > $x1 && $hx1 < $x2 && $hy2 > $y1 && $hy1 < $y2} {
          lappend holes $hole
        }
      }
      set pieces [box_minus_holes $widened $holes]
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne $widened} {
        incr holed
        if {$clock_clear eq "drop"} {
          set pieces {}
        }
      }
      foreach piece $pieces {
        odb::dbSBox_create $special_wire $layer {*}$piece NONE
        incr cleared
      }
    }
  }
}
puts "metal eco route: $holed clock wires near pins to route, [expr {$clock_clear eq "drop" ? "left without a copy" : "with holes around those pins"}]"
puts "metal eco route: $cleared widened pieces of clock wire keep new wires $clock_clear_tracks tracks clear"

# Route them on met1 to met4, bridging antennas with metal as the stage always has
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -bridge_antennas \
  -output_drc $::env(ECO_ROUTE_DRC)

# The router also marks the held wires that touch the clock wires' widened copies, which are not in the layout:
# keep only the markers with a routed net among their sources, and any marker whose sources can't be read. The
# whole report stays beside it.
if {[file exists $::env(ECO_ROUTE_DRC)]} {
  set all_file [file rootname $::env(ECO_ROUTE_DRC)]_all.rpt
  file rename -force $::env(ECO_ROUTE_DRC) $all_file
  set handle [open $all_file]
  set text [read $handle]
  close $handle
  set markers {}
  set marker {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type} $line] && [llength $marker]} {
      lappend markers $marker
      set marker {}
    }
    if {[string trim $line] ne ""} {
      lappend marker $line
    }
  }
  if {[llength $marker]} {
    lappend markers $marker
  }
  set kept {}
  set dropped 0
  set unread 0
  foreach marker $markers {
    set sources {}
    foreach line $marker {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources_text]} {
        set sources [lmap token $sources_text { regsub {^net:} $token "" }]
      }
    }
    set routed_source 0
    foreach token $sources {
      if {[dict exists $routed $token]} {
        set routed_source 1
      }
    }
    if {![llength $sources]} {
      incr unread
      lappend kept $marker
    } elseif {$routed_source} {
      lappend kept $marker
    } else {
      incr dropped
    }
  }
  set handle [open $::env(ECO_ROUTE_DRC) w]
  foreach marker $kept {
    puts $handle [join $marker "\n"]
  }
  close $handle
  puts "metal eco route: [llength $markers] router markers, [llength $kept] on routed nets ($unread without\
    sources), $dropped between held wires alone"
  if {[llength $markers]} {
    puts "metal eco route: first marker: [join [lindex $markers 0] { | }]"
  }
}

# Write each routed net's wire and the shapes it draws
set handle [open $wires_file.tmp w]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  puts $handle [list $name [wire_steps $net] [wire_shapes $net]]
}
close $handle
file rename -force $wires_file.tmp $wires_file
puts "metal eco route: wires of [dict size $routed] nets written to $wires_file, [expr {[clock seconds] - $started}] s"
