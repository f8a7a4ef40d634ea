# Frozen macros, power grid and clock wires

set counts {PASS 0 FAIL 0}
proc result {status name detail} {
  global counts
  dict incr counts $status
  puts "$status $name: $detail"
}

# Shorten a list of names for a message
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Read both databases
set blocks {}
foreach role {A0 B0} {
  if {![info exists ::env(${role}_ODB)] || $::env(${role}_ODB) eq ""} {
    result FAIL inputs "${role}_ODB is not set"
    exit 1
  }
  set file $::env(${role}_ODB)
  if {![file readable $file]} {
    result FAIL inputs "missing $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result FAIL inputs "no block in $file"
    exit 1
  }
  dict set blocks $role [$chip getBlock]
  puts "read $role from $file"
}
set a0 [dict get $blocks A0]
set b0 [dict get $blocks B0]

# List the macros with master, place, orientation and status
proc macros {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

# Compare the macros
set a0_macros [macros $a0]
set b0_macros [macros $b0]
set differ {}
dict for {name entry} $a0_macros {
  if {![dict exists $b0_macros $name]} {
    lappend differ "$name removed"
  } elseif {[dict get $b0_macros $name] ne $entry} {
    lappend differ "$name {$entry} is now {[dict get $b0_macros $name]}"
  }
}
dict for {name entry} $b0_macros {
  if {![dict exists $a0_macros $name]} {
    lappend differ "$name added"
  }
}
if {[dict size $a0_macros] == 0} {
  result FAIL macros "no macro in the A0 database"
} elseif {[llength $differ]} {
  result FAIL macros "[llength $differ] of [dict size $a0_macros] differ: [some $differ]"
} else {
  result PASS macros "[dict size $a0_macros] macros in the same places and orientations"
}

# List the shapes and vias of each supply net
proc supply_shapes {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          lappend shapes "via $via [join [$box getViaXY]]"
        } else {
          lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    dict set found [$net getName] [lsort $shapes]
  }
  return $found
}

# Compare the power grid net by net
set a0_supply [supply_shapes $a0]
set b0_supply [supply_shapes $b0]
set shape_count 0
set differ {}
dict for {name shapes} $a0_supply {
  incr shape_count [llength $shapes]
  if {![dict exists $b0_supply $name]} {
    lappend differ "$name missing"
    continue
  }
  set others [dict get $b0_supply $name]
  if {$others eq $shapes} {
    continue
  }
  set lost {}
  foreach shape $shapes {
    if {[lsearch -sorted -exact $others $shape] < 0} {
      lappend lost $shape
    }
  }
  set gained {}
  foreach shape $others {
    if {[lsearch -sorted -exact $shapes $shape] < 0} {
      lappend gained $shape
    }
  }
  lappend differ "$name lost [llength $lost] shapes ([some $lost]) and gained [llength $gained] ([some $gained])"
}
dict for {name shapes} $b0_supply {
  if {![dict exists $a0_supply $name]} {
    lappend differ "$name added"
  }
}
if {$shape_count == 0} {
  result FAIL power_grid "no supply wires in the A0 database"
} elseif {[llength $differ]} {
  result FAIL power_grid [join $differ "; "]
} else {
  result PASS power_grid "$shape_count wires and vias on [dict size $a0_supply] supply nets unchanged"
}

# Find the clock nets
# A clock net has sig type CLOCK, or connects to a clock input pin (sig type CLOCK in the LEF) of a
# register, latch, clock gate or macro. Nets that reach such a net only through buffers and
# inverters are clock nets too, so the trunk and the nets below gates and buffers are included even
# where the flow left them as SIGNAL.
proc clock_nets {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] $net
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set found [$net getName] $net
        break
      }
    }
  }

  # Walk back through buffers and inverters
  set queue [dict values $found]
  set single {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {![dict exists $single $name]} {
        set directions {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend directions [$mterm getIoType]
          }
        }
        dict set single $name [expr {![$master isBlock] && [lsort $directions] eq {INPUT OUTPUT}}]
      }
      if {![dict get $single $name]} {
        continue
      }
      foreach other [$inst getITerms] {
        set input [$other getNet]
        if {[$other isInputSignal] && $input ne "NULL" && ![dict exists $found [$input getName]]} {
          dict set found [$input getName] $input
          lappend queue $input
        }
      }
    }
  }
  return $found
}

# Decode a net's wire into segments, vias and patches
# Segments are drawn as dbWirePathItr draws them, half the rule or layer width each side and at
# the ends unless an extension is given. Patches (RECT) are kept, which that iterator skips.
proc wire_shapes {wire} {
  global decoder
  set shapes {}
  $decoder begin $wire
  set start 1
  set rule NULL
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set start 1
        set rule NULL
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
      } \
      $odb::dbWireDecoder_RULE {
        set rule [[$decoder getRule] getNonDefaultRule]
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$start || ($op == $odb::dbWireDecoder_POINT_EXT && $x == $last_x && $y == $last_y)} {
          set start 0
        } else {
          lappend shapes [segment [$layer getName] $last_x $last_y $last_ext $x $y $ext $half]
        }
        lassign [list $x $y $ext] last_x last_y last_ext
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend shapes "via [$via getName] $last_x $last_y"
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set half [expr {[$layer_rule getWidth] / 2}]
        }
        set last_ext $half
      } \
      $odb::dbWireDecoder_RECT {
        # Read the offsets from the raw wire, because getRect takes output arguments that Tcl
        # cannot pass
        set index [$decoder getJunctionId]
        set offsets {}
        foreach step {0 1 2 3} {
          lappend offsets [$wire getData [expr {$index + $step}]]
        }
        lassign $offsets x0 y0 x1 y1
        lappend shapes "[[$decoder getLayer] getName] [expr {$last_x + $x0}] [expr {$last_y + $y0}]\
          [expr {$last_x + $x1}] [expr {$last_y + $y1}]"
      }
  }
  return [lsort -unique $shapes]
}

# Draw one segment from its centre line
proc segment {layer x0 y0 ext0 x1 y1 ext1 half} {
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $ext1 $x0 $y0 $ext0] x0 y0 ext0 x1 y1 ext1
  }
  if {$x0 == $x1 && $y0 == $y1} {
    return "$layer [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x0 + $half}] [expr {$y0 + $half}]"
  } elseif {$x0 == $x1} {
    return "$layer [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]"
  } elseif {$y0 == $y1} {
    return "$layer [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]"
  }
  return "$layer diagonal $x0 $y0 $x1 $y1"
}

# List the wire shapes of one net
proc net_shapes {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
}

# Compare the clock wires net by net
set decoder [odb::dbWireDecoder]
set a0_clock [clock_nets $a0]
set b0_clock [clock_nets $b0]
set shape_count 0
set differ {}
dict for {name net} $a0_clock {
  set shapes [net_shapes $net]
  incr shape_count [llength $shapes]
  if {![llength $shapes]} {
    lappend differ "$name has no wire in A0"
    continue
  }
  set other [$b0 findNet $name]
  if {$other eq "NULL"} {
    lappend differ "$name missing in B0"
    continue
  }
  set others [net_shapes $other]
  if {$others eq $shapes} {
    continue
  }
  set lost {}
  foreach shape $shapes {
    if {[lsearch -sorted -exact $others $shape] < 0} {
      lappend lost $shape
    }
  }
  set gained {}
  foreach shape $others {
    if {[lsearch -sorted -exact $shapes $shape] < 0} {
      lappend gained $shape
    }
  }
  lappend differ "$name lost [llength $lost] shapes ([some $lost]) and gained [llength $gained] ([some $gained])"
}
dict for {name net} $b0_clock {
  if {![dict exists $a0_clock $name]} {
    lappend differ "$name added"
  }
}
if {[dict size $a0_clock] == 0} {
  result FAIL clock_wires "no clock net in the A0 database"
} elseif {[llength $differ]} {
  set shown [join [lrange $differ 0 4] "; "]
  if {[llength $differ] > 5} {
    append shown "; and [expr {[llength $differ] - 5}] more"
  }
  result FAIL clock_wires "[llength $differ] of [dict size $a0_clock] clock nets differ: $shown"
} else {
  result PASS clock_wires "$shape_count wires, vias and patches on [dict size $a0_clock] clock nets unchanged"
}

# Summarize
puts "[dict get $counts PASS] passed, [dict get $counts FAIL] failed"
exit [expr {[dict get $counts FAIL] > 0}]
