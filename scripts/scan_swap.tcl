# Swap every flop for its scan twin and hold it in place until the chains are stitched.
# The twin has the same pins plus SCD and SCE. SCE goes to scan_en, and SCD to the flop's own Q,
# so a shift before stitching keeps each flop's value.

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc scan_swap {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
      if {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $name]]
    set flop [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        dict set nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }

    # The twin has more pins, so it replaces the flop under the same name.
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
  }
  if {[llength $kept]} {
    error "scan_swap: flops without a scan twin: [lrange $kept 0 9]"
  }
  puts "scan_swap: $swapped flops now scan flops on $enable_port"
  return $swapped
}
