# Planted assertion errors in the simulator

package require json

lassign $argv out threads
set cases [lrange $argv 2 end]
set design [json::json2dict [read [set channel [open design.json]]]]
close $channel
set top [dict get $design top]
set bench_top [dict get $design bench top]

# Rules that a log names, as MODULE.ASSERTION with the time of their first failure in ns
proc fired_rules {log top bench_top} {
    set fired [dict create]
    if {![file exists $log]} {
        return $fired
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach {match time scope} [regexp -all -inline {Time: (\d+)\s+Scope: (\S+)} $text] {
        set path [string range $scope [string length "$bench_top.dut."] end]
        if {[regexp {^u_([a-z_]+)\.([a-z_]+)$} $path -> module rule]} {
            set name $module.$rule
        } elseif {[regexp {^[a-z_]+$} $path]} {
            set name $top.$path
        } else {
            set name $path
        }
        if {![dict exists $fired $name]} {
            dict set fired $name [expr {$time / 1000.0}]
        }
    }
    return $fired
}

# Run one case, giving caught or missed and a note
proc run_case {case out threads top bench_top} {
    lassign [split $case :] name run source patch
    if {$source eq ""} {
        set source .
    }
    set rule [lindex [split $name .] end]
    if {$patch eq ""} {
        set patch tests/cases/assertions/$name.patch
        if {![file exists $patch]} {
            set patch tests/cases/assertions/$rule.patch
        }
    }
    if {![file exists $patch]} {
        return [list missed "no patch $patch"]
    }

    # Copy the RTL and bench and plant the error
    set folder $out/$name
    file delete -force $folder
    file mkdir $folder
    foreach part {rtl tb} {
        if {![file isdirectory $source/$part]} {
            return [list missed "no $source/$part"]
        }
        file copy $source/$part $folder/$part
    }
    if {[catch {exec patch --quiet --forward --no-backup-if-mismatch -p1 -d $folder < $patch} message]} {
        return [list missed "$patch does not apply"]
    }
    if {[catch {exec python3 eco/design_copy.py design.json $folder --plusargs +test=$run > $folder/design.json} message]} {
        return [list missed "no design description, $message"]
    }

    # Run the bench, which must fail and name the rule. The run ends at the hundredth error, since a
    # broken handshake can fail its rule in every cycle up to the watchdog.
    set case_design [json::json2dict [read [set channel [open $folder/design.json]]]]
    close $channel
    set bench [dict get $case_design bench]
    set platform $::env(FLOW_HOME)/platforms/asap7
    set sources [dict get $case_design files]
    lappend sources $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    foreach macro {fakeram_256x128 fakeram_256x64} {
        lappend sources $folder/tb/models/$macro.v
    }
    lappend sources {*}[dict get $bench files]
    set period [dict get [lindex [dict get $case_design clocks] 0] period_ns]
    set log $folder/test=$run.log
    set command [list poppy sim --top [dict get $bench top] --threads $threads --timescale [dict get $bench timescale] \
        --stop-after-errors 100 {*}$sources +test=$run +period_ns=$period]
    set failed [catch {exec {*}$command > $log 2>@1}]
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {!$failed && [lindex $lines end] eq "BENCH PASS"} {
        return [list missed "the run passed, see $log"]
    }
    set fired [fired_rules $log $top $bench_top]
    if {![dict exists $fired $name]} {
        if {[dict size $fired] == 0} {
            return [list missed "the run failed without naming a rule, see $log"]
        }
        return [list missed "the run named only [join [dict keys $fired] {, }], see $log"]
    }

    # Report when the rule fired and whether another came first
    set time [dict get $fired $name]
    set first [lindex [lsort -real -stride 2 -index 1 $fired] 0]
    set note "caught at [format %.1f $time] ns"
    if {$first ne $name && [dict get $fired $first] < $time} {
        append note ", after $first"
    }
    return [list caught $note]
}

file mkdir $out
set caught 0
set missed 0
foreach case $cases {
    set name [lindex [split $case :] 0]
    lassign [run_case $case $out $threads $top $bench_top] verdict note
    if {$verdict eq "caught"} {
        puts "assertion-cases: $name $note"
        incr caught
    } else {
        puts "assertion-cases: $name MISSED: $note"
        incr missed
    }
}
puts "assertion-cases: $caught caught, $missed missed"
exit [expr {$missed > 0 || $caught == 0}]
