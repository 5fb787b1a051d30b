# ============================================================================
# vt_share.tcl  SLVT share of the final netlist's cells
# ============================================================================
#
# tclsh flow/vt_share.tcl NETLIST [LIMIT_PERCENT]

set netlist [lindex $argv 0]
set limit   [expr {[llength $argv] > 1 ? [lindex $argv 1] : 28.0}]

if {$netlist eq "" || ![file readable $netlist]} {
  puts "FAIL  netlist '$netlist' is missing or unreadable"
  exit 1
}

set file [open $netlist]
set text [read $file]
close $file

# Instances of kit cells by flavour, taps, fillers and decaps aside
array set count {R 0 L 0 SL 0}
foreach {match master flavour} [regexp -all -inline -line {^\s*([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)\s} $text] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr count($flavour)
}
set cells [expr {$count(R) + $count(L) + $count(SL)}]
if {$cells == 0} {
  puts "FAIL  no ASAP7 cell found in $netlist"
  exit 1
}

set share [expr {100.0 * $count(SL) / $cells}]
puts [format "Cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%, at most %.1f%%)" \
  $cells $count(R) $count(L) $count(SL) $share $limit]
if {$share > $limit} {
  puts "FAIL  SLVT share above the limit"
  exit 1
}
puts "PASS  SLVT share"
