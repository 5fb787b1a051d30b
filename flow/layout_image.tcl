# ============================================================================
# layout_image.tcl  Picture of the placed block
# ============================================================================

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply straps and their pins hide the cells, so this session drops them
# before drawing.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -width $width $::env(LAYOUT_IMAGE)
