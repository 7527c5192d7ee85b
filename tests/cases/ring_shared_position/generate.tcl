# Ring with two slices at one position

set source checks/twelve_slots_chain.sv
set case $env(CASE)

# Read the chain and find its ring order
set channel [open $source]
set text [read $channel]
close $channel
set pattern {RING_SOURCE \[SLICES\] = '\{([0-9, ]+)\}}
if {![regexp $pattern $text -> table]} {
  puts "case: no RING_SOURCE table in $source"
  exit 1
}

# Feed slice 7 from slice 5's ring_out, the net that slice 6 takes
set sources [split [string map {" " ""} $table] ,]
if {[llength $sources] != 12 || [lindex $sources 7] != 7} {
  puts "case: unexpected ring order {$table} in $source"
  exit 1
}
lset sources 7 6
set changed "RING_SOURCE \[SLICES\] = '\{[join $sources {, }]\}"
regsub $pattern $text $changed text

# Write the bad chain
set channel [open $case w]
puts -nonewline $channel $text
close $channel
puts "case: slices 6 and 7 both take slice 5's ring_out, so slice 6's ring_out is left open and the ring has 11 hops"
puts "case: $changed in $case"
