# Bad inputs of the floorplan check, made from a good database
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

switch $::env(FAULT) {
  utilization {
    # Every small buffer becomes the largest one, which adds about a quarter to the partition's cell area
    set large [[ord::get_db] findMaster sg13g2_buf_16]
    foreach inst [$block getInsts] {
      # The buffer trees are kept from any change of master
      if {[$inst isDoNotTouch]} continue
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster $large
      }
    }
  }
  channel {
    # The first partition moves 40 um east, away from the west edge of the die
    set partition [$block findInst u_part0]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x + 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
  }
  default {
    puts "unknown fault $::env(FAULT)"
    exit 1
  }
}

write_db $::env(FAULT_TARGET)
