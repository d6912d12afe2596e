# Picture of a placed or routed level, cells and SRAMs without wires

# The labels name their font file, because an ImageMagick configuration may list no fonts at all
set font [expr {[info exists ::env(PICTURE_FONT)] ? $::env(PICTURE_FONT) : "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"}]
if {![file readable $font]} {
  puts "picture: no font file $font (Debian package fonts-dejavu-core, or set PICTURE_FONT)"
  exit 1
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Partitions drawn from their own DEF
#
# A partition's view is one box of obstructions and supply pins, which hid the whole partition. Its
# placed cells and SRAMs are copied in under each instance's transform, and the box is removed.
# Fill and decap cells are left out, as they only shade the picture.
set labels {}
if {[info exists ::env(PICTURE_BLOCK_DEF)] && $::env(PICTURE_BLOCK_DEF) ne ""} {
  set inner [odb::dbDatabase_create]
  odb::read_lef $inner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  odb::read_lef $inner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  foreach lef $::env(PICTURE_LEFS) {
    odb::read_lef $inner $lef
  }
  odb::read_def [$inner getTech] $::env(PICTURE_BLOCK_DEF)
  set inner_block [[$inner getChip] getBlock]
  set block_name [$inner_block getName]

  set cells {}
  foreach cell [$inner_block getInsts] {
    set master_name [[$cell getMaster] getName]
    if {![string match sg13g2_fill* $master_name] && ![string match sg13g2_decap* $master_name]} {
      lappend cells $cell
    }
  }

  foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne $block_name} continue
    set outer [$part getTransform]
    foreach cell $cells {
      set master [[ord::get_db] findMaster [[$cell getMaster] getName]]
      set copy [odb::dbInst_create $block $master "[$part getName]/[$cell getName]"]
      set transform [$cell getTransform]
      $transform concat $outer
      $copy setTransform $transform
      $copy setPlacementStatus PLACED
    }
    set box [$part getBBox]
    regexp {(\d+)$} [$part getName] -> index
    lappend labels [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] "P$index"
    odb::dbInst_destroy $part
  }
  puts "picture: [llength $cells] cells and SRAMs of $block_name in each of [expr {[llength $labels] / 3}] instances"
}

# Drawn at 1 um a pixel, where cells still show, then scaled down and labelled
set die [$block getDieArea]
set margin [expr {[$die dx] / 50}]
set x0 [ord::dbu_to_microns [expr {[$die xMin] - $margin}]]
set y0 [ord::dbu_to_microns [expr {[$die yMin] - $margin}]]
set x1 [ord::dbu_to_microns [expr {[$die xMax] + $margin}]]
set y1 [ord::dbu_to_microns [expr {[$die yMax] + $margin}]]
set options {}
foreach net {Power Ground Signal Clock Reset {Tie off} Analog Scan} {
  lappend options -display_option [list "Nets/$net" false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -area [list $x0 $y0 $x1 $y1] -resolution 1.0 {*}$options $::env(PICTURE_PNG)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set scale [expr {$width / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]
set annotations [list -font $font -fill white -undercolor black -gravity center -pointsize 20]
foreach {x y text} $labels {
  set dx [expr {round(($x - $x0) * $scale - $width / 2.0)}]
  set dy [expr {round(($y1 - $y) * $scale - $height / 2.0)}]
  lappend annotations -annotate [format %+d%+d $dx $dy] $text
}
if {[info exists ::env(PICTURE_TITLE)] && $::env(PICTURE_TITLE) ne ""} {
  lappend annotations -gravity southwest -pointsize 13 -annotate +4+2 $::env(PICTURE_TITLE)
}

# Scaled, labelled and cut to 32 colours, a tenth of the file
exec convert $::env(PICTURE_PNG) -resize ${width}x {*}$annotations -colors 32 PNG8:$::env(PICTURE_PNG)
