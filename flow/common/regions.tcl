# ============================================================================
# regions.tcl -- placement regions kept to their registers
# ============================================================================

# Repair puts each new buffer into the region of the cell that drives it, and
# the legalizer then pulls it into that region from wherever it was placed,
# up to 400 um away on the top's spine. The regions hold registers only, so
# every other member leaves its group before each legalization. A level
# without regions has no groups, and nothing is released.
proc regions_to_registers {} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isSequential]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "regions: $released cells other than registers released"
}
