# Own check runs in the simulator

source checks/pending.tcl

lassign $argv key out threads tops
set arguments [lrange $argv 4 end]
file mkdir $out
set log $out/simulation.log

# Compile and run in four states, printing the testbench's lines as they come
set command [list poppy sim --threads $threads --timescale 1ns/1ps]
foreach top $tops {
  lappend command --top $top
}
lappend command {*}$arguments
puts "simulate: $key in $out"
set channel [open "|$command 2>@1" r]
set handle [open $log w]
set passed 0
set failed 0
while {[gets $channel line] >= 0} {
  puts $handle $line
  if {[regexp {^[a-z-]+:} $line] || [regexp {PASS|FAIL|ERROR|Error} $line]} {
    puts "  $line"
  }
  if {[regexp {^[A-Z ]+ PASS$} $line]} {
    set passed 1
  }
  if {[regexp {FAIL|ERROR} $line]} {
    set failed 1
  }
}
close $handle
set status [expr {[catch {close $channel}] ? "an error exit" : "exit 0"}]

judge $key [expr {$passed && !$failed && $status eq "exit 0"}] "$key simulation" \
  "[expr {$passed && !$failed ? "passed" : "failed"}] with $status, log $log"
finish $key
