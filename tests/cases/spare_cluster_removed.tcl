# Spare cluster taken out

# Remove every cell of cluster c00, the first of the sweep from the southwest corner
#
# A spare register is bridged out of its chain first, so that only the spare
# items of the check see the missing cluster.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_*_c00_* [$inst getName]]} {
    continue
  }
  set shift_in [$inst findITerm SCD]
  if {$shift_in ne "NULL" && [$shift_in getNet] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect [$shift_in getNet]
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "Removed $removed cells of spare cluster c00"
