# Net wires as plain lists

# Proc to give a net's wire as a list of steps as the database decodes them. Points and vias carry their junction
# number, so that a short or virtual piece can name the point it starts from. A branch becomes a path of its own
# from the branch point, which draws the same shapes.
proc wire_steps {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set step [$decoder next]
    if {$step == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $step \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } default {
        error "wire of [$net getName]: step $step unknown"
      }
  }
  return $steps
}

# Proc to give a net a new wire from a list of steps of wire_steps, in place of any wire it has
proc wire_build {net steps} {
  set block [$net getBlock]
  set tech [$block getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $steps]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]

    # Take the rule that follows a path's start, since the encoder writes both at once
    set rule {}
    if {[lindex $steps $index+1 0] eq "rule"} {
      incr index
      lassign [lindex $steps $index] -> rule_name layer_name
      set ndr [$block findNonDefaultRule $rule_name]
      if {$ndr eq "NULL"} {
        set ndr [$tech findNonDefaultRule $rule_name]
      }
      if {$ndr eq "NULL"} {
        error "wire of [$net getName]: no rule $rule_name"
      }
      set rule [list [$ndr getLayerRule [$tech findLayer $layer_name]]]
    }
    switch -- [lindex $step 0] {
      path {
        lassign $step -> layer_name type
        $encoder newPath [$tech findLayer $layer_name] $type {*}$rule
      }
      short {
        lassign $step -> junction layer_name type
        $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer_name] $type {*}$rule
      }
      virtual {
        lassign $step -> junction layer_name type
        $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer_name] $type {*}$rule
      }
      point {
        lassign $step -> junction x y extension
        if {$extension eq ""} {
          dict set junctions $junction [$encoder addPoint $x $y]
        } else {
          dict set junctions $junction [$encoder addPoint $x $y $extension 0]
        }
      }
      via {
        lassign $step -> junction name
        dict set junctions $junction [$encoder addVia [$block findVia $name]]
      }
      tech_via {
        lassign $step -> junction name
        dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        lassign $step -> inst_name pin_name
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin_name]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      default {
        error "wire of [$net getName]: step [lindex $step 0] unknown"
      }
    }
  }
  $encoder end
}

# Proc to give the shapes that a net's wire draws, sorted, for comparing two wires: a layer and a box for each
# piece of metal, a via's name and place for each via
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend shapes [list [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}
