# Equivalence of a netlist with the RTL

set top $env(EQUIV_TOP)
set netlist $env(EQUIV_NETLIST)
set libraries $env(EQUIV_LIBS)

# Work in the real folder, with every input one folder below, since the checker refuses links
file delete -force $env(EQUIV_DIR)
file mkdir $env(EQUIV_DIR)/in
set work [file normalize $env(EQUIV_DIR)]
set libraries [lmap library $libraries { file normalize $library }]
puts "equivalence: $netlist against the RTL in $work"

# Write the reference without the scan outputs, which the RTL ties low
set sources [lmap source $env(EQUIV_SOURCES) { file normalize $source }]
set options [list --top $top -o $work/in/reference.v --findings $work/in/findings.txt --remove-port scan_out]
foreach library $libraries {
    lappend options --lib $library
}
exec gatesyn ref {*}$options {*}$sources 2>@stderr

# Copy the netlist with the scan outputs turned into wires
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text
regsub {(module\s+\S+\s*\([^;]*?)scan_out\s*,\s*} $text {\1} text
if {![regsub {output\s+(\[7:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "no scan_out output in $netlist"
}
set channel [open $work/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# Copy the stages of synthesis as hints
file copy $env(EQUIV_STAGES) $work/in/stages

# Let an x of the reference take any value where the reference holds one
set golden_x free
set channel [open $work/in/findings.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        puts "equivalence: the reference holds $line, so its x values may take any value"
        set golden_x dont_care
    }
}
close $channel

# Job
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[$quoted\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'ring_clk'\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "budget_wall_s: $env(EQUIV_BUDGET)"
puts $channel "threads: $env(EQUIV_THREADS)"

# Take the two clocks apart, since the guard against pulses knows only one clock
puts $channel "control_rule: off"
close $channel

# Prove
cd $work
set status [catch {exec eqcheck --config job.yaml >& verdict.txt} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set channel [open verdict.txt]
set verdict [lsearch -inline -all [split [read $channel] \n] "*Verdict*"]
close $channel
puts "equivalence: [join $verdict \n]"
puts "equivalence: exit $code"
exit [expr {$code == 0 ? 0 : 1}]
