# Wire shapes for the B0 ECO

# List the shapes of a routed wire: segments, vias and the router's patches
# The path iterator leaves out patches, so they are read from the wire's own codes, whose
# offsets count from the last point.
set decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  global decoder
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] x0 y0 x1 y1
      lappend shapes [list rect [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $shapes
}

# List the boxes of a wire on the pin layers: M1, M2 and the vias down to M1
proc pin_layer_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      if {[[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set box [$via getBBox]
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    } elseif {[[lindex $shape 1] getName] in {M1 M2}} {
      lappend boxes [lrange $shape 2 5]
    }
  }
  return $boxes
}

# List the nets of the clock network, by the timer's clock pins
proc clock_net_names {} {
  set names [dict create]
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        dict set names [[sta::sta_to_db_net $net] getName] 1
        break
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

# List the side strips of a net's wires where its non-default rule wants more spacing
# Each strip lies along one long side of a segment on M3 or above, as wide as the given part of
# the rule's spacing: "extra" gives the rule's spacing less the layer's own, and "full" gives the
# rule's spacing. Segments on M1 and M2 get none, since they reach the cells' pins, where a strip
# would take the access of a neighbour's pin. Each entry gives the layer and the box.
proc ndr_strips {net part} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    return {}
  }
  set strips {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      continue
    }
    lassign $shape -> layer x0 y0 x1 y1
    if {[$layer getRoutingLevel] < 3} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} {
      continue
    }
    set width [expr {$part eq "full" ? [$layer_rule getSpacing] : [$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$x1 - $x0 > $y1 - $y0} {
      lappend strips [list $layer $x0 $y1 $x1 [expr {$y1 + $width}]] [list $layer $x0 [expr {$y0 - $width}] $x1 $y0]
    } elseif {$y1 - $y0 > $x1 - $x0} {
      lappend strips [list $layer $x1 $y0 [expr {$x1 + $width}] $y1] [list $layer [expr {$x0 - $width}] $y0 $x0 $y1]
    }
  }
  return $strips
}

# List the metal boxes of a wire on each layer: segments, patches and the vias' enclosures
proc wire_metal_boxes {wire} {
  set boxes {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      lappend boxes [lrange $shape 1 5]
    }
  }
  return $boxes
}

# Find where a routed net runs closer to a net with a non-default rule than the rule's spacing
# Every metal box of the routed nets is compared with the full strips of every other net that has
# a rule, on the same layer. A box that overlaps a strip over some length and some width is a
# fault. Each fault is the rule's net, the routed net, and a line that says where.
proc ndr_spacing_faults {block routed_names} {
  set bucket 4000
  set zones [dict create]
  set ruled [dict create]
  foreach net [$block getNets] {
    foreach strip [ndr_strips $net full] {
      lassign $strip layer x0 y0 x1 y1
      set entry [list [$net getName] [$layer getName] $x0 $y0 $x1 $y1]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          dict lappend zones [$layer getName],$bx,$by $entry
        }
      }
      dict set ruled [$net getName] 1
    }
  }
  set faults {}
  set seen [dict create]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $routed_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $ruled $name]} {
      continue
    }
    foreach box [wire_metal_boxes [$net getWire]] {
      lassign $box layer x0 y0 x1 y1
      set layer_name [$layer getName]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          if {![dict exists $zones $layer_name,$bx,$by]} {
            continue
          }
          foreach entry [dict get $zones $layer_name,$bx,$by] {
            lassign $entry ruled_name -> zx0 zy0 zx1 zy1
            if {min($x1, $zx1) > max($x0, $zx0) && min($y1, $zy1) > max($y0, $zy0)
                && ![dict exists $seen "$ruled_name $name $zx0 $zy0"]} {
              dict set seen "$ruled_name $name $zx0 $zy0" 1
              lappend faults [list $ruled_name $name [format "closer than the rule of %s on %s at (%.3f, %.3f)" \
                $ruled_name $layer_name [expr {double(max($x0, $zx0)) / $dbu}] [expr {double(max($y0, $zy0)) / $dbu}]]]
            }
          }
        }
      }
    }
  }
  return $faults
}
