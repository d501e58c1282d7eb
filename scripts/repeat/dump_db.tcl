# =============================================================================
# dump_db.tcl   Instances and nets of a database as text
# =============================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]

set handle [open $::env(DUMP_OUT).insts w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}
close $handle

set handle [open $::env(DUMP_OUT).nets w]
foreach net [$block getNets] {
  set terms [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $handle "[$net getName] $length [lsort $terms]"
}
close $handle
