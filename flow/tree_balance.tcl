# Trees that one scan clock drives in test end at different times in function: the ring tree is
# shallow beside the core's. Delay cells at the ring tree's root bring its registers to the core
# registers' mean, so that in shift and capture the port registers of both stand together and the
# chain links between the two domains hold without padding.

proc balance_tree {root clock reference cell tolerance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set aim [mean_register_arrival $reference]
  set inst [$block findInst $root]
  if {$inst ne "NULL"} {
    set net [[$inst findITerm X] getNet]
    set place [center_of $inst]
  } else {
    set bterm [$block findBTerm $root]
    set net [$bterm getNet]
    set place [center_of [lindex [$bterm getBPins] 0]]
  }
  for {set cells 0} {$cells < 12} {incr cells} {
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    if {$mean > $aim - $tolerance} break
    set delay [odb::dbInst_create $block $master "tree_delay_${clock}_$cells"]
    set delayed [odb::dbNet_create $block "tree_delayed_${clock}_$cells"]
    $delay setLocation {*}$place
    $delay setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $delayed
      }
    }
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    set net $delayed
  }
  puts [format "tree balance: %s from %s at %.3f ns after %d delay cells, %s at %.3f ns" $clock $root $mean $cells $reference $aim]
}
