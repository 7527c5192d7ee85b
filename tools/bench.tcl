# Bench runs in the simulator

package require json

set out [lindex $argv 0]
set threads [lindex $argv 1]
set design_file [expr {[llength $argv] > 2 ? [lindex $argv 2] : "design.json"}]
file mkdir $out

puts "bench: $design_file"
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]

# Sources: the design, the clock gate cell and the macro models, then the bench
set platform $env(FLOW_HOME)/platforms/asap7
set sources [dict get $design files]
lappend sources $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
foreach macro {fakeram_256x128 fakeram_256x64} {
    if {[file exists tb/models/$macro.v]} {
        lappend sources tb/models/$macro.v
    } else {
        lappend sources $platform/verilog/$macro.v
    }
}
lappend sources {*}[dict get $bench files]

# Options shared by every run
set options [list --top [dict get $bench top] --threads $threads]
foreach folder [concat [dict get $design inc] [dict get $bench inc]] {
    lappend options -I $folder
}
if {[dict exists $bench defines]} {
    dict for {name value} [dict get $bench defines] {
        lappend options -D $name=$value
    }
}
if {[dict exists $bench timescale]} {
    lappend options --timescale [dict get $bench timescale]
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# Run each entry of the bench's plusargs
set failed 0
set runs [dict get $bench plusargs]
foreach plusargs $runs {
    set name [string map {+ "" " " , / _} $plusargs]
    set log $out/$name.log
    puts "bench: $name"
    set status [catch {exec poppy sim {*}$options {*}$sources {*}$plusargs +period_ns=$period >& $log}]
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {$status || [lindex $lines end] ne "BENCH PASS" || [lsearch -glob $lines "*BENCH FAIL*"] >= 0} {
        puts "bench: $name FAILED, see $log"
        incr failed
    } else {
        puts "bench: $name passed"
    }
}
puts "bench: [expr {[llength $runs] - $failed}] of [llength $runs] runs passed"
exit [expr {$failed > 0}]
