# Row bench from random starts in the simulator

package require json

lassign $argv out jobs module
set runs [lrange $argv 3 end]
file mkdir $out

# Runs as LEVEL:KIND:DESIGN:START:EXPECT, where START is a seed or ones and EXPECT is pass or fail
set queue {}
foreach run $runs {
    lassign [split $run :] level kind design_file start expect
    if {![file exists $design_file] || $expect ni {pass fail} || ![regexp {^([0-9]+|ones)$} $start]} {
        puts "row-random-start: can't read run $run"
        puts "row-random-start-case: FAIL"
        exit 1
    }
    lappend queue [list $level $kind $design_file $start $expect]
}
if {[llength $queue] == 0} {
    puts "row-random-start-case: FAIL, no runs"
    exit 1
}

# Start state as printed
proc start_name {start} {
    return [expr {$start eq "ones" ? "from all ones" : "from seed $start"}]
}

# Simulator command of one run, the slices in two states from the given start
proc command {design_file start expect} {
    set channel [open $design_file]
    set design [json::json2dict [read $channel]]
    close $channel
    set bench [dict get $design bench]
    set platform $::env(FLOW_HOME)/platforms/asap7
    set sources [dict get $design files]
    lappend sources $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    foreach macro {fakeram_256x128 fakeram_256x64} {
        lappend sources tb/models/$macro.v
    }
    lappend sources {*}[dict get $bench files]
    set period [dict get [lindex [dict get $design clocks] 0] period_ns]
    set state [expr {$start eq "ones" ? "1" : "random:$start"}]
    set options [list --top [dict get $bench top] --threads 1 --timescale [dict get $bench timescale] \
        --build-threads 1 --two-state=$state --two-state-module $::module --two-state-fast]

    # End a run that must fail at its first error, which is all that it has to show
    if {$expect eq "fail"} {
        lappend options --stop-after-errors 1
    }
    return [list poppy sim {*}$options {*}$sources {*}[lindex [dict get $bench plusargs] 0] +period_ns=$period]
}

# First slice rule that a log names, as slice, module.rule and time in ns
proc first_rule {log} {
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {[regexp {Time: (\d+)\s+Scope: \S*g_slice\[(\d+)\]\.u_discriminator\.(\S+)} $text -> time slice path]} {
        if {![regsub {^u_} $path {} path]} {
            set path $::module.$path
        }
        return [list $slice $path [expr {$time / 1000.0}]]
    }
    return {}
}

# Judge a finished run against its expected outcome
proc judge {index status} {
    lassign [lindex $::queue $index] level kind design_file start expect
    set log [lindex $::logs $index]
    set seconds [expr {[clock seconds] - [lindex $::started $index]}]
    set label "$level $kind [start_name $start]"
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set rule [first_rule $log]
    set passed [expr {$status == 0 && [lindex $lines end] eq "BENCH PASS" && [llength $rule] == 0}]
    set took "[expr {$seconds / 60}]m[format %02d [expr {$seconds % 60}]]s"
    if {[llength $rule] > 0} {
        lassign $rule slice path time
        set named "slice $slice $path at [format %.1f $time] ns"
    }
    if {$expect eq "pass" && $passed} {
        puts "row-random-start: $label passed in $took"
        return 1
    }
    if {$expect eq "pass"} {
        set reason [expr {[llength $rule] > 0 ? $named : "no BENCH PASS"}]
        puts "row-random-start: $label FAILED in $took, $reason, see $log"
        return 0
    }
    if {[llength $rule] > 0} {
        puts "row-random-start: $label failed as it must in $took, $named"
        return 1
    }
    puts "row-random-start: $label [expr {$passed ? "passed" : "failed without naming a slice rule"}] in $took, see $log"
    return 0
}

# Collect a run's output and judge it when it ends
proc collect {index channel} {
    puts -nonewline [lindex $::handles $index] [read $channel]
    if {![eof $channel]} {
        return
    }
    fconfigure $channel -blocking 1
    set status [catch {close $channel}]
    close [lindex $::handles $index]
    lset ::results $index [judge $index $status]
    incr ::running -1
    launch
}

# Start queued runs up to the job count
proc launch {} {
    while {$::running < $::jobs && $::next < [llength $::queue]} {
        set index $::next
        incr ::next
        lassign [lindex $::queue $index] level kind design_file start expect
        set log $::out/[string map {. _} $level]_${kind}_$start.log
        lset ::logs $index $log
        lset ::started $index [clock seconds]
        lset ::handles $index [open $log w]
        puts "row-random-start: $level $kind [start_name $start] running"
        set channel [open "|[command $design_file $start $expect] 2>@1" r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list collect $index $channel]
        incr ::running
    }
    if {$::running == 0} {
        set ::done 1
    }
}

set count [llength $queue]
set logs [lrepeat $count {}]
set started [lrepeat $count 0]
set handles [lrepeat $count {}]
set results [lrepeat $count 0]
set running 0
set next 0
set done 0
launch
vwait done

# Verdict over all runs
set good [tcl::mathop::+ {*}$results]
if {$good == $count} {
    puts "row-random-start-case: PASS, all $count runs as expected"
    exit 0
}
puts "row-random-start-case: FAIL, [expr {$count - $good}] of $count runs not as expected"
exit 1
