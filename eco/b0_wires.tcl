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
