# Synthesis script

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)
file mkdir $out

# Slow corner libraries
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# Wires of the process
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Cells barred by the platform
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Keep every flip-flop one with a scan twin (DFFHQNx1-3 become SDFHx1-3 in layout)
set_dont_use {DFFHQx4* DFFLQ* DHL* DLL*}

# Free the clock gate that the RTL instantiates
unset_dont_use {ICGx1_ASAP7_75t_R}

# Keep the accumulator file's cells under its own path, so layout can fence them
set_keep_hierarchy -in_place accumulator_file

# Sources
read_rtl -top $top {*}$env(SYNTH_SOURCES)

# Keep registers as written, for the proofs against the RTL, and as an earlier synthesis kept them where one is
# named
if {[info exists env(SYNTH_LIKE_NETLIST)] && $env(SYNTH_LIKE_NETLIST) ne ""} {
    set_register_policy -like $env(SYNTH_LIKE_NETLIST) keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# Aim 5% beyond the constraints' derate, to leave room for what placement adds
set_layout_estimate -figures {derate 0.05}

# Keep the synchronized resets as nets of their own, so that each raw reset ends at its bypass multiplexer
set_dont_touch [get_nets {core_reset_n ring_reset_n core_reset_ring_n bridge_reset_n}]

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build, as an earlier synthesis built its operators where one is named, so that a small change of the text
# can be proved against the netlist of that synthesis
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    set like [list -like $env(SYNTH_LIKE)]
    puts "synthesis: operators built as in $env(SYNTH_LIKE)"
}
puts "synthesis: building $top at $env(SYNTH_THREADS) threads"
synthesize -stages $out/stages {*}$like
write_netlist -flat -paths $out/$top.v
report_choices > $out/choices.txt

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt

# Count cells by kind and threshold voltage
set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0}
set flavours {R 0 L 0 SL 0}
set total 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        dict incr kinds macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr kinds flops
    } elseif {[regexp {^ICG} $master]} {
        dict incr kinds clock_gates
    } elseif {[regexp {^TIE} $master]} {
        dict incr kinds ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr kinds buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr kinds inverters
    } else {
        dict incr kinds logic
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}

# Write the summary
set summary [open $out/summary.txt w]
puts $summary "cells $total"
dict for {kind count} $kinds {
    puts $summary "$kind $count"
}
dict for {flavour count} $flavours {
    puts $summary [format "share_%s_pct %.1f" $flavour [expr {100.0 * $count / $total}]]
}
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack]]
close $summary
