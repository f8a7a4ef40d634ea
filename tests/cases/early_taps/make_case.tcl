# Early-run case: a placed top without its tap cells

read_db $::env(GOOD)
set block [ord::get_db_block]

# Remove every tap cell
set removed 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "no tap cells in $::env(GOOD)"
  exit 1
}
puts "removed $removed tap cells"
write_db $::env(BAD)
