# Feedline row timing results

source [file join [file dirname [info script]] pending.tcl]

lassign $argv kind out releases
set modes {func shift}
set corners {SS FF}
set slice_count 12

# The row's slack at a slice's port should be the slice's own less the row's wire and buffer delay for
# setup, and the slice's own plus that delay for hold. The row counts its budgets from the nominal
# arrival, the slice's sign-off from a register with the 5% derate on its clock path, so the two differ
# by up to about 5% of 450 ps of clock path. A row slack kinder than expected by more means that the row's
# budget counts from another instant and can hide a miss, as the source clock would by about 400 ps. One
# harsher by more is reported.
set reference_tolerance 20.0

# Groups that each mode must time, with the slices they sit at and the sides that apply
set expected {
  func {stream all {max min} decisions all {max min} ring_in first {max min} ring_out last {max min}
    resets all max ring_hop hops {max min}}
  shift {stream all {max min} decisions all {max min} ring_in first {max min} ring_out last {max min}
    scan_in first {max min} scan_out last {max min} ring_hop hops {max min} scan_hop hops {max min}}
}

# Slices at which a group sits
proc positions {where} {
  switch $where {
    all {return {0 1 2 3 4 5 6 7 8 9 10 11}}
    first {return {0}}
    last {return {11}}
    hops {return {0 1 2 3 4 5 6 7 8 9 10}}
  }
}

# Read a session's lines into a dictionary: faults, slacks by group, slice and side, and the rest by tag
proc read_session {path} {
  set session [dict create faults {} ended 0 slack {} none {} worst {} clock_pin {} hop_clock {} input {}]
  if {![file exists $path]} {
    dict lappend session faults "no session results $path"
    return $session
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      fault {dict lappend session faults [lindex $fields 1]}
      end {dict set session ended 1}
      input {dict set session input [lindex $fields 1] [lindex $fields 2]}
      slack {
        lassign $fields - group k side slack start end delay
        dict set session slack $group $k $side [list $slack $start $end $delay]
      }
      none {
        lassign $fields - group k side
        dict lappend session none "$group $k $side"
      }
      worst {
        lassign $fields - - side slack
        dict set session worst $side $slack
      }
      clock_pin {
        lassign $fields - clock k early late
        dict set session clock_pin $clock $k [list $early $late]
      }
      hop_clock {
        lassign $fields - group k launch_early launch_late capture_early capture_late
        dict set session hop_clock $group $k [list $launch_early $launch_late $capture_early $capture_late]
      }
    }
  }
  close $handle
  if {![dict get $session ended]} {
    dict lappend session faults "session ended early, see [file dirname $path]/session.log"
  }

  # Results of another netlist, or of an older one, are stale
  set netlist $::env(ROW_NETLIST)
  if {[dict exists $session input row_netlist] && ([dict get $session input row_netlist] ne $netlist
      || ([file exists $netlist] && [file mtime $netlist] > [file mtime $path]))} {
    dict lappend session faults "$path is of [dict get $session input row_netlist], not of the current $netlist"
  }
  return $session
}

# Return the slack of a group at a slice and side, or an empty string
proc slack_of {session group k side {field 0}} {
  if {[dict exists $session slack $group $k $side]} {
    return [lindex [dict get $session slack $group $k $side] $field]
  }
  return ""
}

# Return the missing entries of a mode's expected groups in a session
proc missing {session mode} {
  set absent {}
  foreach {group where sides} [dict get $::expected $mode] {
    foreach k [positions $where] {
      foreach side $sides {
        if {[slack_of $session $group $k $side] eq ""} {
          lappend absent "$group $k [expr {$side eq "max" ? "setup" : "hold"}]"
        }
      }
    }
  }
  return $absent
}

proc some {items} {
  if {[llength $items] == 0} {
    return "none"
  }
  set shown [join [lrange $items 0 4] {, }]
  return [expr {[llength $items] > 5 ? "$shown and [expr {[llength $items] - 5}] more" : $shown}]
}

# Worst slack over a session's groups on one side, with where it is
proc worst_of {session side {groups {}}} {
  set worst ""
  set where ""
  dict for {group slices} [dict get $session slack] {
    if {[llength $groups] && $group ni $groups} {
      continue
    }
    dict for {k sides} $slices {
      if {[dict exists $sides $side]} {
        set slack [lindex [dict get $sides $side] 0]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set where "$group at slice $k"
        }
      }
    }
  }
  return [list $worst $where]
}

# Flat timing: every session complete, every group timed, no negative slack across a slice's edge
proc report_flat {out releases} {
  set first [read_session $out/flat/[lindex $releases 0]-func-SS/session.tsv]
  dict for {input path} [dict get $first input] {
    puts "flat: $input $path"
  }
  foreach release $releases {
    foreach mode $::modes {
      foreach corner $::corners {
        set label "$release $mode $corner"
        set session [read_session $out/flat/$release-$mode-$corner/session.tsv]
        set absent [missing $session $mode]
        lassign [worst_of $session max] setup setup_at
        lassign [worst_of $session min] hold hold_at
        lassign [worst_of $session min {ring_hop scan_hop}] hop hop_at
        set whole [expr {[dict exists $session worst max] ? "[dict get $session worst max] / [dict get $session worst min]" : "-"}]
        puts [format "flat: %-15s setup %8s ps (%s), hold %6s ps (%s), hops' hold %6s ps (%s); all paths, slices' own included, %s ps" \
          $label $setup $setup_at $hold $hold_at $hop $hop_at $whole]
        set negative {}
        dict for {group slices} [dict get $session slack] {
          dict for {k sides} $slices {
            dict for {side values} $sides {
              if {[lindex $values 0] < 0} {
                lappend negative "$group $k $side [lindex $values 0] ps"
              }
            }
          }
        }
        set faults [dict get $session faults]
        judge row_flat_timing [expr {[llength $faults] == 0 && [llength $absent] == 0 && [llength $negative] == 0 && $setup ne ""}] \
          "flat $label" "faults: [some $faults]; untimed: [some $absent]; negative: [some $negative]"
      }
    }
  }
}

# Neighbour skew: late arrival at neighbouring slices' clock pins, and at the registers of each hop
proc report_skew {out releases} {
  foreach release $releases {
    foreach corner $::corners {
      set label "$release $corner"
      set session [read_session $out/flat/$release-func-$corner/session.tsv]
      set shift_session [read_session $out/flat/$release-shift-$corner/session.tsv]
      set faults [concat [dict get $session faults] [dict get $shift_session faults]]
      set figures {}
      foreach clock {clk ring_clk} {
        set worst ""
        for {set k 0} {$k < $::slice_count - 1} {incr k} {
          if {![dict exists $session clock_pin $clock $k] || ![dict exists $session clock_pin $clock [expr {$k + 1}]]} {
            lappend faults "no $clock arrival at slice $k or [expr {$k + 1}]"
            break
          }
          set here [lindex [dict get $session clock_pin $clock $k] 1]
          set there [lindex [dict get $session clock_pin $clock [expr {$k + 1}]] 1]
          set skew [expr {$there - $here}]
          if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
            set worst [list [format %.1f $skew] $k]
          }
        }
        if {$worst ne ""} {
          puts [format "skew: %-8s %-8s pins, worst %6s ps from slice %d to %d" $label $clock [lindex $worst 0] \
            [lindex $worst 1] [expr {[lindex $worst 1] + 1}]]
          lappend figures "$clock pins [lindex $worst 0] ps"
        }
      }

      # Capture registers clocked later than the launching ones eat into the hop's hold
      foreach {group source} [list ring_hop $session scan_hop $shift_session] {
        set worst ""
        dict for {k values} [dict get $source hop_clock $group] {
          lassign $values launch_early launch_late capture_early capture_late
          set skew [expr {$capture_late - $launch_early}]
          if {$worst eq "" || $skew > [lindex $worst 0]} {
            set worst [list [format %.1f $skew] $k]
          }
        }
        if {$worst eq ""} {
          lappend faults "no register arrivals for $group"
          continue
        }
        puts [format "skew: %-8s %-8s registers, at most %6s ps later at capture than at launch, hop %d to %d" $label \
          $group [lindex $worst 0] [lindex $worst 1] [expr {[lindex $worst 1] + 1}]]
        lappend figures "$group registers [lindex $worst 0] ps"
      }

      # The skew is a figure; it fails only where a hop misses hold
      set misses {}
      foreach source [list $session $shift_session] {
        foreach group {ring_hop scan_hop} {
          if {![dict exists $source slack $group]} {
            continue
          }
          dict for {k sides} [dict get $source slack $group] {
            if {[dict exists $sides min] && [lindex [dict get $sides min] 0] < 0} {
              lappend misses "$group $k [lindex [dict get $sides min] 0] ps"
            }
          }
        }
      }
      judge row_clock_skew [expr {[llength $faults] == 0 && [llength $misses] == 0}] "neighbour skew $label" \
        "[join $figures {, }]; hop hold misses: [some $misses]; faults: [some $faults]"
    }
  }
}

# The slice's own worst slack per port group from its block sign-off, in ps
proc block_slacks {path} {
  set found [dict create]
  if {![file exists $path]} {
    return $found
  }
  set patterns {stream in s_axis_* decisions out dec_* ring_in in ring_in* ring_out out ring_out*
    scan_in in scan_in* scan_out out scan_out*}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {![string match "slack\t*" $line]} {
      continue
    }
    lassign [split $line \t] - side role is_port slack end start
    foreach {group direction pattern} $patterns {
      set port [expr {$direction eq "in" ? $start : $end}]
      if {[string match $pattern $port]} {
        set value [expr {1000.0 * $slack}]
        if {![dict exists $found $group $side] || $value < [dict get $found $group $side]} {
          dict set found $group $side $value
        }
      }
    }
  }
  close $handle
  return $found
}

# Port table: the row's slack per group and slice on the slices' timing views, flat, and the slice's own
proc report_table {out releases slice_dirs} {
  foreach release $releases {
    set table $out/port_table_$release.txt
    set handle [open $table w]
    puts $handle "Feedline row port slack with slices of release [string map {_ .} $release], in ps"
    puts $handle ""
    puts $handle [format "%-6s %-6s %-10s %5s %-6s %9s %9s %9s %9s %9s" mode corner group slice check views flat slice \
      "row wire" excess]
    foreach mode $::modes {
      foreach corner $::corners {
        set label "$release $mode $corner"
        set views [read_session $out/views/$release-$mode-$corner/session.tsv]
        set flat [read_session $out/flat/$release-$mode-$corner/session.tsv]
        set block_path [dict get $slice_dirs $release]/signoff/full/timing/$mode/$corner/sta.tsv
        set block [block_slacks $block_path]
        set faults [dict get $views faults]
        if {[dict size $block] == 0} {
          lappend faults "no block sign-off slack in $block_path"
        }
        set negative {}
        set kinder {}
        set harsher {}
        foreach {group where sides} [dict get $::expected $mode] {
          if {$group eq "resets"} {
            continue
          }
          foreach k [positions $where] {
            foreach side $sides {
              set check [expr {$side eq "max" ? "setup" : "hold"}]
              set row [slack_of $views $group $k $side]
              set delay [slack_of $views $group $k $side 3]
              set flat_slack [slack_of $flat $group $k $side]
              set own ""
              set excess ""
              if {![string match *_hop $group] && [dict exists $block $group $side]} {
                set own [format %.1f [dict get $block $group $side]]
                if {$row ne "" && $delay ne ""} {
                  set excess [format %.1f [expr {$row - ($side eq "max" ? $own - $delay : $own + $delay)}]]
                  if {$excess > $::reference_tolerance} {
                    lappend kinder "$group $k $check by $excess ps"
                  } elseif {$excess < -$::reference_tolerance} {
                    lappend harsher "$group $k $check by [expr {-$excess}] ps"
                  }
                }
              }
              if {$row ne "" && $row < 0} {
                lappend negative "$group $k $check $row"
              }
              set cells [list $row $flat_slack $own $delay $excess]
              puts $handle [format "%-6s %-6s %-10s %5s %-6s %9s %9s %9s %9s %9s" $mode $corner $group $k $check \
                {*}[lmap value $cells {expr {$value eq "" ? "-" : $value}}]]
            }
          }
        }
        if {[llength $harsher]} {
          puts "table: note: $label row slack harsher than the slice's own less the row's wire: [some $harsher]"
        }
        set absent [missing $views $mode]
        judge row_port_table [expr {[llength $faults] == 0 && [llength $absent] == 0 && [llength $negative] == 0 \
          && [llength $kinder] == 0}] "port groups $label" \
          "faults: [some $faults]; untimed: [some $absent]; negative: [some $negative]; kinder than the slice's own less the row's wire: [some $kinder]"
      }
    }
    puts $handle ""
    puts $handle "views: the row with each slice's Liberty; flat: the slices' netlists and parasitics; slice: the slice's"
    puts $handle "own port slack from its block sign-off; row wire: the row's delay between port and slice pin on the"
    puts $handle "views; excess: views less (slice less row wire) for setup, views less (slice plus row wire) for hold."
    close $handle
    puts "table: wrote $table"
  }
}

switch $kind {
  flat {
    report_flat $out $releases
    finish "row flat timing"
  }
  skew {
    report_skew $out $releases
    finish "row neighbour skew"
  }
  table {
    set slice_dirs [dict create]
    foreach {release folder} [lrange $argv 3 end] {
      dict set slice_dirs $release $folder
    }
    report_table $out $releases $slice_dirs
    finish "row port table"
  }
  default {
    error "row-timing: unknown report $kind"
  }
}
