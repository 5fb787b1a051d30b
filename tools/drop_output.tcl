# ============================================================================
# drop_output.tcl  Copy a netlist with one output port removed
# ============================================================================
#
# tclsh tools/drop_output.tcl SOURCE TARGET PORT
#
# The port becomes an internal wire, so that its driver stays and the
# equivalence check compares every other output as before.

lassign $argv source target port

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the first module
set open_at  [string first "(" $text [string first "module " $text]]
set close_at [string first ");" $text $open_at]
set ports {}
foreach name [split [string range $text $open_at+1 $close_at-1] ,] {
  set name [string trim $name]
  if {$name ne $port} {
    lappend ports $name
  }
}
if {[llength $ports] == [llength [split [string range $text $open_at+1 $close_at-1] ,]]} {
  puts stderr "drop_output: no port $port in $source"
  exit 1
}
set text [string replace $text $open_at+1 $close_at-1 [join $ports ",\n    "]]

# Declaration
set pattern "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\]} $port]\\s*;"
if {![regsub $pattern $text "wire\\1$port;" text]} {
  puts stderr "drop_output: no declaration of output $port in $source"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
