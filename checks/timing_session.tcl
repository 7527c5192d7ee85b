# Timing sessions of the own checks

# Read the layout with the views of one corner
proc read_layout {corner} {
  global tech_lef cell_lefs macro_lefs corner_libs macro_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
  puts "timing: reading $::env(DEF) at $corner"
  read_def $::env(DEF)
}

# Return the clock ports whose own net still reaches register or macro clock pins, which only
# happens before the tree is built
proc clocks_without_tree {ports} {
  set bare {}
  foreach port $ports {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend bare $port
      continue
    }
    set sinks 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend bare $port
    }
  }
  return $bare
}

# Read the functional constraints, with the clocks propagated once the tree exists
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  puts "timing: reading $sdc with [expr {$tree_built ? "propagated" : "ideal"} ] clocks"
  read_sdc $sdc
}

# Read the corner's extracted parasitics from the folder that PARASITICS names, or estimate the wires
# from placement
proc read_wires {corner} {
  global rc_script clock_wire_layer
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) ne ""} {
    set spef $::env(PARASITICS)/$corner.spef
    if {![file exists $spef]} {
      error "timing: no parasitics $spef"
    }
    puts "timing: reading $spef"
    read_spef $spef
  } else {
    puts "timing: estimating wires from placement"
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
}

# Run this script again in a session of its own for each corner, echo what it prints, and return
# the lines that begin with a tag. A session that fails is a miss under the check's key.
proc run_corner_sessions {corners tag key} {
  set rows {}
  foreach corner $corners {
    puts "timing: starting the $corner session"
    set ::env(CORNER) $corner
    set command [list [info nameofexecutable] -no_init -no_splash -exit [info script]]
    set channel [open "|$command 2>@1" r]
    while {[gets $channel line] >= 0} {
      if {[string match "$tag *" $line]} {
        lappend rows [list $corner [string range $line [string length "$tag "] end]]
      }
      if {[regexp {^timing:|Error|ERROR} $line]} {
        puts "  $corner: $line"
      }
    }
    if {[catch {close $channel} message]} {
      judge $key 0 "$corner session" "ended with an error: $message"
    }
  }
  unset ::env(CORNER)
  return $rows
}
