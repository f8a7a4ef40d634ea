# Spacing of the non-default rules on a routed level
#
# Every routed net without a rule is compared with the side strips of every net that has one, as
# wide as the rule's spacing, on M3 and above (eco/b0_wires.tcl). A wire inside a strip is a fault.
# The router keeps the rules on the nets it routes, but the B0 ECO holds the clock nets as special
# wiring, to which it applies none. M1 and M2 are not checked. ODB names the database, and REPORT,
# when set, the file that lists every fault.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root eco b0_wires.tcl]

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL ndr_spacing: ODB is not set or not readable"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL ndr_spacing: $::env(ODB) has no block"
  exit 1
}

# Count the nets with a rule and their strips; a level without any cannot be judged
set ruled 0
set strips 0
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set count [llength [ndr_strips $net full]]
  if {[$net getNonDefaultRule] ne "NULL" && $count > 0} {
    incr ruled
    incr strips $count
  } else {
    lappend routed [$net getName]
  }
}
if {$ruled == 0} {
  puts "FAIL ndr_spacing: no routed net of $::env(ODB) has a non-default rule that widens the spacing on M3 or above"
  exit 1
}

set faults [ndr_spacing_faults $block $routed]
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel "# [llength $faults] places closer than a non-default rule, by scripts/check_ndr_spacing.tcl on $::env(ODB)"
  foreach entry $faults {
    puts $channel [join $entry " : "]
  }
  close $channel
}
set detail "[llength $routed] nets against $strips strips of $ruled nets with a rule"
if {[llength $faults]} {
  set pairs [lsort -unique [lmap entry $faults {lrange $entry 0 1}]]
  puts "FAIL ndr_spacing: [llength $faults] places on [llength $pairs] pairs of nets closer than the rule, $detail"
  foreach entry [lrange $faults 0 9] {
    puts "  [lindex $entry 1] [lindex $entry 2]"
  }
  exit 1
}
puts "PASS ndr_spacing: no wire closer than the rule, $detail"
