# ============================================================================
# rev1_image.tcl  Picture of the release 1.1 change
# ============================================================================

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Only the touched nets keep their wiring, so that the detour through
# spare_00 stands out over the cells of the register slave's corner.
set touched {net2973 rev1_hrdata4_mux rev1_hrdata4_mux_n rev1_status_decode _006235_ _006234_ _006233_ spare_00_low_0 spare_00_low_1}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  } elseif {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

save_image -area {0 0 26 36} -width 900 $::env(LAYOUT_IMAGE)
