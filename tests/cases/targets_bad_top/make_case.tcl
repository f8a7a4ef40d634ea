# Top database that breaks the outline and tile row targets

read_db $::env(GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the die 20 um taller, which also takes the north pins off the edge
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 20 * $dbu}]]
puts "die now [expr {[$die dx] / double($dbu)}] x [expr {([$die dy] + 20 * $dbu) / double($dbu)}] um"

# Swap tiles 1 and 2, and move tile 3 east by 5 um
set tile_1 [$block findInst {g_tile\[1\].u_tile}]
set tile_2 [$block findInst {g_tile\[2\].u_tile}]
set tile_3 [$block findInst {g_tile\[3\].u_tile}]
set location_1 [$tile_1 getLocation]
set location_2 [$tile_2 getLocation]
foreach inst [list $tile_1 $tile_2 $tile_3] {
  $inst setPlacementStatus PLACED
}
$tile_1 setLocation {*}$location_2
$tile_2 setLocation {*}$location_1
lassign [$tile_3 getLocation] x y
$tile_3 setLocation [expr {$x + 5 * $dbu}] $y
puts "swapped g_tile\[1\] and g_tile\[2\], moved g_tile\[3\] east by 5 um"

# Give tile 0 a name outside the generate loop
[$block findInst {g_tile\[0\].u_tile}] rename u_tile_spare
puts "renamed g_tile\[0\].u_tile to u_tile_spare"

write_db $::env(ODB)
