# Equivalence of a mutant with the design, by eqcheck

set top $env(EQUIV_TOP)
set copy $env(EQUIV_COPY)
set units $env(EQUIV_UNITS)
set models $env(EQUIV_MODELS)
set clocks $env(EQUIV_CLOCKS)
set resets $env(EQUIV_RESETS)
set libraries [lmap library $env(EQUIV_LIBS) { file normalize $library }]

# Work in the real folder, with every input one folder below, since the checker refuses links
file delete -force $env(EQUIV_DIR)
file mkdir $env(EQUIV_DIR)/in $env(EQUIV_DIR)/mutant
set work [file normalize $env(EQUIV_DIR)]
set patch [file normalize $env(EQUIV_PATCH)]
puts "mutant equivalence: $top of $copy against [file tail $patch] in $work"

# Apply the mutant to a copy of the RTL
file copy $copy/rtl $work/mutant/rtl
exec patch --quiet --forward --no-backup-if-mismatch -p1 -d $work/mutant -i $patch
set design [concat [lmap unit $units { file normalize $copy/$unit }] [lmap model $models { file normalize $model }]]
set mutant [concat [lmap unit $units { string cat $work/mutant/ $unit }] [lmap model $models { file normalize $model }]]

# Reference of the design, and the mutant synthesized as the netlist to compare. The memory limit lets
# an SRAM model be built from registers, where the unit holds one.
set options [list --top $top -o $work/in/design.v --findings $work/in/findings.txt]
foreach library $libraries {
    lappend options --lib $library
}
exec gatesyn ref {*}$options {*}$design >& $work/reference.log
exec gatesyn -e "read_liberty $libraries" "set_memory_limit 40000" "read_rtl -top $top $mutant" \
    "link_design $top" "set_register_policy keep" "synthesize -goal area" "write_verilog $work/in/mutant.v" \
    >& $work/synthesis.log
puts "mutant equivalence: [lindex [split [exec grep FLOW-040 $work/synthesis.log] \n] 0]"

# Let an x of the reference take any value where the reference holds one
set golden_x free
set channel [open $work/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $channel

# Job, from both resets held for eight cycles
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/design.v', 'in/design.v.boxes'\]"
puts $channel "  - \['in/mutant.v', 'in/design.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[$quoted\]"
puts $channel "mode: reset"
puts $channel "reset: {[join [lmap reset $resets { string cat $reset ": 0" }] {, }]}"
puts $channel "reset_cycles: 8"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks {, }]\]"
puts $channel "constants: {[join [lmap constant $env(EQUIV_CONSTANTS) { string cat $constant ": 0" }] {, }]}"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "budget_wall_s: $env(EQUIV_BUDGET)"
puts $channel "threads: $env(EQUIV_THREADS)"
if {[llength $clocks] > 1} {
    puts $channel "control_rule: off"
}
close $channel

# Prove, and keep the checker's last lines
cd $work
set status [catch {exec eqcheck --config job.yaml >& verdict.txt} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set channel [open verdict.txt]
set lines [lsearch -all -inline -regexp [split [read $channel] \n] {Verdict|difference for|NOT VERIFIED}]
close $channel
foreach line [lrange $lines 0 3] {
    puts "mutant equivalence: [regsub {^\[[^]]*\] \[[^]]*\] \[eqcheck\] } $line {}]"
}
puts "mutant equivalence: exit $code"
exit $code
