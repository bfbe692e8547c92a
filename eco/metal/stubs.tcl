# Stubs of changed nets: wire that leads only to pins a net has left

set wire_opcodes [dict create \
  $odb::dbWireDecoder_PATH PATH $odb::dbWireDecoder_JUNCTION JUNCTION \
  $odb::dbWireDecoder_SHORT SHORT $odb::dbWireDecoder_VWIRE VWIRE \
  $odb::dbWireDecoder_POINT POINT $odb::dbWireDecoder_POINT_EXT POINT_EXT \
  $odb::dbWireDecoder_VIA VIA $odb::dbWireDecoder_TECH_VIA TECH_VIA \
  $odb::dbWireDecoder_RECT RECT $odb::dbWireDecoder_ITERM ITERM \
  $odb::dbWireDecoder_BTERM BTERM $odb::dbWireDecoder_RULE RULE \
  $odb::dbWireDecoder_END_DECODE END_DECODE]

# Elements of a wire in the order of its encoding:
#   W layer x1 y1 ext1 x2 y2 ext2, V layer via x y TECH_VIA|VIA, R layer x y dx1 dy1 dx2 dy2
# An extension is empty where the point has none of its own.
proc wire_elements {net} {
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer NULL
  set point {}
  while {1} {
    set op [dict get $::wire_opcodes [$decoder next]]
    switch -- $op {
      END_DECODE {
        break
      }
      PATH {
        if {[$decoder getWireType] ne "ROUTED"} {
          error "net [$net getName]: [$decoder getWireType] wire, which the stub cut does not rewrite"
        }
        set layer [$decoder getLayer]
        set point {}
      }
      POINT - POINT_EXT {
        if {$op eq "POINT"} {
          lassign [$decoder getPoint] x y
          set extension ""
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $point]} {
          lassign $point x0 y0
          if {$x0 != $x && $y0 != $y} {
            error "net [$net getName]: diagonal wire on [$layer getName] at ($x0 $y0)"
          }
          lappend elements [list W $layer {*}$point $x $y $extension]
        }
        set point [list $x $y $extension]
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend elements [list V $layer $via {*}[lrange $point 0 1] $op]
        set layer [$decoder getLayer]
        set point [list {*}[lrange $point 0 1] ""]
      }
      RECT {
        lappend elements [list R $layer {*}[lrange $point 0 1] {*}[$decoder getRect]]
      }
      ITERM - BTERM {
      }
      default {
        error "net [$net getName]: wire with $op, which the stub cut does not take"
      }
    }
  }
  return $elements
}

proc node_key {layer x y} {
  return "[$layer getName] $x $y"
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  error "via [$via getName] has no cut"
}

proc element_layer {element} {
  if {[lindex $element 0] eq "V"} {
    return [cut_layer [lindex $element 2]]
  }
  return [[lindex $element 1] getName]
}

# Metal of an element as {layer nodes box}, nodes being those that the box belongs to
proc element_boxes {element} {
  set result {}
  switch -- [lindex $element 0] {
    W {
      lassign $element - layer x1 y1 e1 x2 y2 e2
      set half [expr {[$layer getWidth] / 2}]
      if {$e1 eq ""} {
        set e1 $half
      }
      if {$e2 eq ""} {
        set e2 $half
      }
      if {$x1 > $x2 || $y1 > $y2} {
        lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
      }
      if {$y1 == $y2} {
        set box [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
      } else {
        set box [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
      }
      lappend result [list [$layer getName] [list [node_key $layer $x1 $y1] [node_key $layer $x2 $y2]] $box]
    }
    V {
      lassign $element - - via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend result [list [$layer getName] [list [node_key $layer $x $y]] \
            [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
        }
      }
    }
    R {
      lassign $element - layer x y dx1 dy1 dx2 dy2
      lappend result [list [$layer getName] [list [node_key $layer $x $y]] \
        [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
  }
  return $result
}

# Edges at a node that are not cut yet, from the caller's graph
proc live_edges {node} {
  upvar live live node_edges node_edges
  if {![dict exists $node_edges $node]} {
    return {}
  }
  return [lmap edge [dict get $node_edges $node] {expr {[dict exists $live $edge] ? $edge : [continue]}}]
}

proc touches {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
      return 1
    }
  }
  return 0
}

# Pin shapes by layer name
proc iterm_boxes {iterm} {
  set boxes [dict create]
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      dict lappend boxes [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc net_pin_boxes {net} {
  set boxes [dict create]
  foreach iterm [$net getITerms] {
    dict for {layer list} [iterm_boxes $iterm] {
      dict lappend boxes $layer {*}$list
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Cuts the dead ends of a net's wire back to the wire that joins its pins, and
# returns {wires vias patches shortened pins}: what was cut, of which how many
# wires were only shortened, and the pins the stubs led to. Every dead end
# must start on a pin in departed (a list of {name boxes}) that the net no
# longer has, and the cut may touch only open_layers: the stage stops
# otherwise, since a stub on a held layer would have to stay.
proc cut_stubs {net departed open_layers} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set elements [wire_elements $net]

  # Points of each layer: ends of wires, vias, patches and crossings
  set points [dict create]
  foreach element $elements {
    switch -- [lindex $element 0] {
      W {
        lassign $element - layer x1 y1 - x2 y2
        dict set points [$layer getName] "$x1 $y1" 1
        dict set points [$layer getName] "$x2 $y2" 1
      }
      V {
        lassign $element - - via x y
        dict set points [[$via getBottomLayer] getName] "$x $y" 1
        dict set points [[$via getTopLayer] getName] "$x $y" 1
      }
      R {
        lassign $element - layer x y
        dict set points [$layer getName] "$x $y" 1
      }
    }
  }
  foreach a $elements {
    foreach b $elements {
      if {[lindex $a 0] ne "W" || [lindex $b 0] ne "W" || [lindex $a 1] ne [lindex $b 1]} {
        continue
      }
      lassign $a - layer ax1 ay1 - ax2 ay2
      lassign $b - - bx1 by1 - bx2 by2
      if {$ay1 == $ay2 && $bx1 == $bx2 && min($ax1, $ax2) <= $bx1 && $bx1 <= max($ax1, $ax2) \
          && min($by1, $by2) <= $ay1 && $ay1 <= max($by1, $by2)} {
        dict set points [$layer getName] "$bx1 $ay1" 1
      }
    }
  }

  # Graph: a wire is split into edges at the points on it, a via is one edge
  set edges {}
  set node_edges [dict create]
  set anchors [dict create]
  set index -1
  foreach element $elements {
    incr index
    dict set anchors $index {}
    switch -- [lindex $element 0] {
      W {
        lassign $element - layer x1 y1 - x2 y2
        if {$x1 == $x2 && $y1 == $y2} {
          dict set anchors $index [list [node_key $layer $x1 $y1]]
          continue
        }
        set along [expr {$y1 == $y2 ? 0 : 1}]
        set fixed [expr {$along ? $x1 : $y1}]
        set low [expr {min($along ? $y1 : $x1, $along ? $y2 : $x2)}]
        set high [expr {max($along ? $y1 : $x1, $along ? $y2 : $x2)}]
        set stops {}
        foreach point [dict keys [dict get $points [$layer getName]]] {
          lassign $point x y
          set position [expr {$along ? $y : $x}]
          if {($along ? $x : $y) == $fixed && $low <= $position && $position <= $high} {
            lappend stops $position
          }
        }
        set stops [lsort -integer -unique $stops]
        foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
          set a [expr {$along ? [node_key $layer $fixed $from] : [node_key $layer $from $fixed]}]
          set b [expr {$along ? [node_key $layer $fixed $to] : [node_key $layer $to $fixed]}]
          dict lappend node_edges $a [llength $edges]
          dict lappend node_edges $b [llength $edges]
          lappend edges [list $index $a $b $from $to]
        }
      }
      V {
        lassign $element - - via x y
        set a [node_key [$via getBottomLayer] $x $y]
        set b [node_key [$via getTopLayer] $x $y]
        dict lappend node_edges $a [llength $edges]
        dict lappend node_edges $b [llength $edges]
        lappend edges [list $index $a $b]
      }
      R {
        lassign $element - layer x y
        dict set anchors $index [list [node_key $layer $x $y]]
      }
    }
  }

  # Nodes on the net's own pins end no stub
  set pin_boxes [net_pin_boxes $net]
  set terminals [dict create]
  foreach element $elements {
    foreach item [element_boxes $element] {
      lassign $item layer nodes box
      if {[dict exists $pin_boxes $layer] && [touches $box [dict get $pin_boxes $layer]]} {
        foreach node $nodes {
          dict set terminals $node 1
        }
      }
    }
  }

  set live [dict create]
  for {set edge 0} {$edge < [llength $edges]} {incr edge} {
    dict set live $edge 1
  }

  # Each dead end must lie on a pin that the net left
  set leaves [lmap node [dict keys $node_edges] {
    expr {![dict exists $terminals $node] && [llength [live_edges $node]] == 1 ? $node : [continue]}
  }]
  set pins {}
  foreach node $leaves {
    set element [lindex $elements [lindex [lindex $edges [lindex [live_edges $node] 0]] 0]]
    set found 0
    foreach item [element_boxes $element] {
      lassign $item layer nodes box
      if {$node ni $nodes} {
        continue
      }
      foreach pin $departed {
        lassign $pin name boxes
        if {[dict exists $boxes $layer] && [touches $box [dict get $boxes $layer]]} {
          lappend pins $name
          set found 1
        }
      }
    }
    if {!$found} {
      error "net [$net getName]: dead end at $node leads to no pin that the net left"
    }
  }

  # Dead ends cut back edge by edge
  set queue $leaves
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set remaining [live_edges $node]
    if {[dict exists $terminals $node] || [llength $remaining] != 1} {
      continue
    }
    set edge [lindex $remaining 0]
    dict unset live $edge
    lassign [lindex $edges $edge] - a b
    lappend queue [expr {$a eq $node ? $b : $a}]
  }
  if {[dict size $live] == [llength $edges]} {
    return {}
  }

  # Elements kept whole, shortened or cut
  set kept {}
  set cut {}
  set shortened 0
  set index 0
  foreach element $elements {
    set spans {}
    set any 0
    foreach edge [lsearch -all -index 0 -exact $edges $index] {
      if {[dict exists $live $edge]} {
        set any 1
        lappend spans {*}[lrange [lindex $edges $edge] 3 4]
      }
    }
    set nodes [dict get $anchors $index]
    if {[llength $nodes]} {
      set any [expr {[llength [live_edges [lindex $nodes 0]]] > 0}]
    }
    if {!$any} {
      lappend cut $element
    } elseif {[lindex $element 0] eq "W" && [llength $spans]} {
      lassign $element - layer x1 y1 e1 x2 y2 e2
      set along [expr {$y1 == $y2 ? 0 : 1}]
      set low [tcl::mathfunc::min {*}$spans]
      set high [tcl::mathfunc::max {*}$spans]
      set ends {}
      foreach {x y e} [list $x1 $y1 $e1 $x2 $y2 $e2] {
        set position [expr {$along ? $y : $x}]
        if {$position < $low || $position > $high} {
          set position [expr {$position < $low ? $low : $high}]
          set e ""
        }
        lappend ends {*}[expr {$along ? [list $x $position $e] : [list $position $y $e]}]
      }
      set trimmed [list W $layer {*}$ends]
      if {$trimmed ne $element} {
        incr shortened
        lappend cut $element
      }
      lappend kept $trimmed
    } else {
      lappend kept $element
    }
    incr index
  }

  foreach element $cut {
    if {[element_layer $element] ni $open_layers} {
      error "net [$net getName]: the stub to [join [lsort -unique $pins] {, }] reaches [element_layer $element],\
        which is held"
    }
  }

  # The net's wire written again from what is kept
  odb::dbWire_destroy [$net getWire]
  if {[llength $kept]} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach element $kept {
      set layer [lindex $element 1]
      $encoder newPath $layer ROUTED
      switch -- [lindex $element 0] {
        W {
          foreach {x y extension} [lrange $element 2 7] {
            if {$extension eq ""} {
              $encoder addPoint $x $y
            } else {
              $encoder addPoint $x $y $extension 0
            }
          }
        }
        V {
          lassign $element - - via x y kind
          $encoder addPoint $x $y
          if {$kind eq "VIA"} {
            $encoder addVia $via
          } else {
            $encoder addTechVia $via
          }
        }
        R {
          lassign $element - - x y dx1 dy1 dx2 dy2
          $encoder addPoint $x $y
          $encoder addRect $dx1 $dy1 $dx2 $dy2
        }
      }
    }
    $encoder end
  }
  set counts [dict create W 0 V 0 R 0]
  foreach element $cut {
    dict incr counts [lindex $element 0]
  }
  return [list [dict get $counts W] [dict get $counts V] [dict get $counts R] $shortened [lsort -unique $pins]]
}
