# Copies a netlist with some output ports of its top turned into inner wires
lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Port list of the top
if {![regexp -indices "\\mmodule\\s+$top\\s*\\(" $text found]} {
  error "$source has no module $top"
}
set open [lindex $found 1]
set close [string first ")" $text $open]
set kept {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,] {
  if {[string trimleft [string trim $name] \\] ni $ports} {
    lappend kept [string trim $name]
  }
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept {, }]]

# Declarations
foreach port $ports {
  set pattern [format {(\n\s*)output(\s+(?:\[[0-9:]+\]\s*)?\\?%s\s*;)} $port]
  if {![regsub $pattern $text {\1wire\2} text]} {
    error "$top has no output $port"
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
