# B0 routing of the changed nets

source [file join [file dirname [info script]] .. flow open.tcl]

# Start from the placed ECO, or from the last routing when a check released nets
# A later round routes again only the nets of the faults that the check found, both the held and
# the routed one, and holds every other wire, those of the earlier rounds included.
set release_file $build_dir/objects/b0_release.tcl
set release {}
if {[file exists $release_file]} {
  source $release_file
}
# Each net that a round routes is entered in b0_rounds.tcl with the number of that round, so that
# the check can tell which wires the router of a later round saw only as fixed shapes.
set rounds_file $build_dir/objects/b0_rounds.tcl
if {[llength $release]} {
  read_db $build_dir/objects/5_3_b0_routed.odb
  set reroute [lsort -unique [lmap entry $release {lindex $entry 0}]]
  utl::info FLW 248 "[llength $reroute] nets of the check's faults are routed again"
  source $rounds_file
  set round [expr {[tcl::mathfunc::max 0 {*}[dict values $routed_round]] + 1}]
} else {
  read_db $build_dir/objects/5_3_b0_placed.odb
  source $build_dir/objects/b0_reroute.tcl
  set routed_round [dict create]
  set round 1
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The router routes every signal net without a wire, so those are the nets of this round
set routing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routing [$net getName]
  }
}
set listed [dict create]
foreach name $reroute {
  dict set listed $name 1
}
set unlisted [llength [lmap name $routing {if {[dict exists $listed $name]} continue; set name}]]
if {$unlisted > 0} {
  utl::error FLW 261 "$unlisted nets without a wire are not in the list of nets to route"
}
source [file join [file dirname [info script]] b0_extent.tcl]
source [file join [file dirname [info script]] b0_wires.tcl]
set extent_obstructions [block_outside_a0_extent $block $::env(A0_DIR)/$::env(LEVEL).lef]

# Hold every net that the ECO did not change as special wiring
# The router rips up and moves the wires of neighbours, clock trunks included, whatever their
# wire type, but it never edits special nets. Each held net gets a copy of its shapes as special
# wires, which the router sees as fixed shapes of that net, and its own wire is detached from it
# until routing ends, because the router drops the wires of every net that it does not write.
# Segments end exactly at their rectangles. Their global routes are set aside until routing ends,
# because the router checks every guide against the pins of a routed net. Their pins' access
# points are dropped, because the router keeps them from A0 for pins that it does not route and
# then cannot write them back (DRT-0300, or a crash).
set changed [dict create]
foreach name $reroute {
  dict set changed $name 1
}
set held {}
set held_shapes 0
set held_guides [dict create]
set ndr_obstructions {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x y
      odb::dbSBox_create $swire $via $x $y COREWIRE
    } else {
      lassign $shape -> layer x0 y0 x1 y1
      set horizontal [expr {($x1 - $x0) > ($y1 - $y0)
        || (($x1 - $x0) == ($y1 - $y0) && [$layer getDirection] eq "HORIZONTAL")}]
      set direction [expr {$horizontal ? 1 : 2}]
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE $direction
    }
    incr held_shapes
  }
  # The router applies no non-default rule to special wiring, so a held clock net with a rule
  # gets obstructions along its segments, as wide as the rule's spacing less the layer's own. In
  # run R28 the top's ECO laid wires at the default spacing beside two trunks with double
  # spacing, and their capacitance rose from 11.7 to 16.4 fF and from 9.6 to 14.5 fF.
  foreach strip [ndr_strips $net extra] {
    lappend ndr_obstructions [odb::dbObstruction_create $block {*}$strip]
  }
  $net setSpecial
  set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
    [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]}]
  dict set held_guides [$net getName] $guides
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  set wire [$net getWire]
  $wire detach
  lappend held [list $net $wire]
}
utl::info FLW 242 "[llength $held] nets held with $held_shapes shapes, [llength $reroute] nets to route"
utl::info FLW 257 "[llength $ndr_obstructions] obstructions keep the spacing of the held nets' non-default rules"

# Route the changed nets in one call
# On R26's databases the tile was clean after 5 iterations and the top after 3. A fault that the
# held wires leave no room to mend stays through every later iteration, so 20 are enough.
set drc_report $report_dir/5_3_b0_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20

# Give the held nets back their own wires
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 247 "The router drew a wire on held net [$net getName]"
  }
  $wire attach $net
  foreach entry [dict get $held_guides [$net getName]] {
    lassign $entry layer via_layer box congested on_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $on_term
    $guide setIsJumper $jumper
  }
}
foreach obstruction [concat $extent_obstructions $ndr_obstructions] {
  odb::dbObstruction_destroy $obstruction
}

# Stop on any routing violation or unrouted net
# A0 stays as it was, so a B0 database with violations is never written.
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  utl::error FLW 209 "The ECO's routing left $violations violations, listed in $drc_report"
}
set unrouted {}
foreach name $routing {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 243 "[llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}

# Fill the rows again
set fillers {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/check_b0_eco.rpt

set channel [open $build_dir/objects/b0_last_routed.tcl w]
puts $channel [list set last_routed $routing]
close $channel
foreach name $routing {
  dict set routed_round $name $round
}
set channel [open $rounds_file.new w]
puts $channel [list set routed_round $routed_round]
close $channel
file rename -force $rounds_file.new $rounds_file
utl::info FLW 262 "Round $round routed [llength $routing] nets, [dict size $routed_round] in all rounds"
write_db $build_dir/objects/5_3_b0_routed.odb
