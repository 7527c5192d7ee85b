# Mutant proof against the design

# Arguments: NAME OUT COPY PATCH MODULES UNITS MITER TOP ENGINE COVER_DEPTH LIMIT
# UNITS are the sources under COPY. MODULES are the modules that PATCH changes, which the miter
# takes twice, once as written and once from the patched copy. With PATCH "-" the proof is a
# lemma on the design alone, and with MODULES empty it is that lemma on the patched copy.
lassign $argv name out copy patch modules units miter top engine cover_depth limit
set proofs [file dirname [file normalize [info script]]]
set start [clock milliseconds]
file delete -force $out
file mkdir $out
set log [open $out/steps.log w]

proc step {what args} {
    global log out name
    puts $log "\$ [join $args]"
    flush $log
    if {[catch {exec {*}$args >>& $out/steps.log}]} {
        puts "proof $name: FAIL, $what failed, see $out/steps.log"
        exit 1
    }
}

proc elapsed {} {
    global start
    return [format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
}

if {$patch eq "-"} {
    puts "proof $name: the design in $copy"
} elseif {$modules eq ""} {
    puts "proof $name: [file tail $patch] applied to $copy"
} else {
    puts "proof $name: the design in $copy against the mutant [file tail $patch]"
}

# Apply the mutant to a copy of the RTL
set read $copy
if {$patch ne "-"} {
    file mkdir $out/mutant
    file copy $copy/rtl $out/mutant/rtl
    step "the patch" patch --quiet --forward --no-backup-if-mismatch -p1 -d $out/mutant -i [file normalize $patch]
    if {$modules eq ""} {
        set read $out/mutant
    }
}
set sources [list $read/rtl/discriminator_pkg.sv $read/rtl/clock_gate.sv \
    $read/rtl/sram_256x128.sv $read/rtl/sram_256x64.sv]
foreach unit $units {
    lappend sources $read/$unit
}

# Rename the modules that the mutant changes, so that the miter can hold both
if {$patch ne "-"} {
    foreach module $modules {
        set channel [open $out/mutant/rtl/$module.sv]
        set text [read $channel]
        close $channel
        if {![regsub "\nmodule $module\\M" $text "\nmodule ${module}_mutant" text]} {
            puts "proof $name: FAIL, no module $module in the mutant's rtl/$module.sv"
            exit 1
        }
        set channel [open $out/${module}_mutant.sv w]
        puts -nonewline $channel $text
        close $channel
        lappend sources $out/${module}_mutant.sv
    }
}
lappend sources $proofs/kept_row_ram.sv $proofs/clock_gate_cell.v

# Read and flatten the miter
puts "proof $name: reading the miter [file tail $miter]"
step "reading" yosys -q -l $out/read.log -p "read_slang --ignore-assertions [join $sources];\
    read_verilog -formal -sv $miter; hierarchy -top $top; proc; flatten; memory; write_json $out/flat.json"
set copies [expr {$modules eq "" ? {} : {u_design u_mutant}}]
step "preparing" python3 $proofs/prepare.py $out/flat.json $out/model.json --top $top --copies {*}$copies
puts -nonewline [exec grep {^prepare:} $out/steps.log]
puts ""

# Reach each checked case within the cover depth, so that no assumption hides it
puts "proof $name: reaching each checked case within $cover_depth cycles"
set channel [open $out/reach.sby w]
puts $channel "# Written by checks/proofs/prove.tcl\n"
puts $channel "\[options\]\nmode cover\ndepth $cover_depth\n"
puts $channel "\[engines\]\nsmtbmc yices\n"
puts $channel "\[script\]\nread_json model.json\nsetundef -undriven -anyseq\nprep -top $top\n"
puts $channel "\[files\]\n[file normalize $out/model.json]"
close $channel
catch {exec sby -f $out/reach.sby >& $out/reach.log}
set channel [open $out/reach.log]
set text [read $channel]
close $channel
set reached [regexp -all {Reached cover statement} $text]
set missed [regexp -all {Unreached cover statement} $text]
if {$reached == 0 || $missed > 0 || ![regexp {DONE \(PASS} $text]} {
    puts "proof $name: FAIL, $reached cases reached and $missed not, see $out/reach.log"
    exit 1
}
set steps {}
foreach {line step} [regexp -all -inline -- {Reached cover statement in step (\d+)} $text] {
    lappend steps $step
}
puts "proof $name: $reached of $reached cases reached, in cycles [join [lsort -integer $steps] {, }] ([elapsed])"

# Write the model as AIGER, with the assumptions as constraints and each check as an output
puts "proof $name: proving with $engine"
step "writing the model" yosys -q -l $out/aiger.log -p "read_json $out/model.json; setundef -undriven -anyseq;\
    prep -top $top; async2sync; chformal -assume -early; chformal -cover -remove;\
    formalff -clk2ff -ff2anyinit; flatten; setundef -undriven -anyseq; opt -fast; memory_map -formal;\
    techmap; opt -fast; formalff -clk2ff -ff2anyinit; simplemap; dffunmap; aigmap; opt_clean; stat;\
    write_aiger -I -B -zinit $out/model.aig"
catch {exec timeout $limit yosys-abc -c "read_aiger $out/model.aig; fold; strash; print_stats; $engine" >& $out/prove.log}
set channel [open $out/prove.log]
set text [read $channel]
close $channel
if {![regexp {i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)} $text -> inputs outputs latches gates]} {
    puts "proof $name: FAIL, the model was not read, see $out/prove.log"
    exit 1
}
puts "proof $name: $inputs inputs, $latches registers, $gates gates, $outputs checks"
if {[regexp {Networks are equivalent|Property proved} $text]} {
    set method "by an inductive invariant"
    if {[regexp {Invariant F\[(\d+)\] : (\d+) clauses} $text -> frame clauses]} {
        set method "by an inductive invariant of $clauses clauses, found at frame $frame"
    } elseif {[regexp {Property proved using ([a-z ]+)\.} $text -> how]} {
        set method "by $how"
    }
    puts "proof $name: PASS, proved for every reachable state $method ([elapsed])"
    exit 0
}
if {[regexp {NOT EQUIVALENT|was asserted in frame (\d+)|Counter-example} $text line]} {
    puts "proof $name: FAIL, a check fails: $line ([elapsed])"
    exit 1
}
puts "proof $name: FAIL, no answer within $limit s, see $out/prove.log ([elapsed])"
exit 1
