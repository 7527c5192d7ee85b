# Scan chain trace

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source checks/pending.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
puts "scan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]

# Return the pins that a net reaches through buffers and inverters, each with its parity on the way
proc reached_pins {net parity} {
  set found {}
  set todo [list [list $net $parity]]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item current parity
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
        set next [expr {$kind in {INV CKINV} ? !$parity : $parity}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] $next]
          }
        }
      } else {
        lappend found [list $iterm $parity]
      }
    }
  }
  return $found
}

# Return the clock port that reaches a pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set input "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return "nothing"
    }
    set net [$input getNet]
  }
  return "nothing"
}

# Follow each chain from its scan input, flop by flop, to its scan output
set chains [expr {$core_chains + $ring_chains}]
set arguments {}
set chained 0
set visited [dict create]
for {set index 0} {$index < $chains} {incr index} {
  set problem ""
  set members 0
  set clocks {}
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set parity 0
  if {$net eq "NULL"} {
    set problem "scan_in\[$index\] drives nothing"
  }
  while {$problem eq ""} {
    set reached [reached_pins $net $parity]
    set scan_pins {}
    foreach item $reached {
      set pin [lindex $item 0]
      if {[string match *dbITerm $pin] && [[$pin getMTerm] getName] eq "SI"} {
        lappend scan_pins $item
      }
    }
    if {[llength $scan_pins] == 0} {
      break
    }
    if {[llength $scan_pins] > 1} {
      set problem "flop $members feeds [llength $scan_pins] scan inputs"
      break
    }
    lassign [lindex $scan_pins 0] pin parity
    set flop [$pin getInst]
    if {[dict exists $visited $flop]} {
      set problem "[$flop getName] is reached twice"
      break
    }
    dict set visited $flop $index
    incr members
    lappend clocks [clock_port [$flop findITerm CLK]]

    # Count the inversion of the flop's only output
    set parity [expr {!$parity}]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "[$flop getName] has no output net"
    }
  }

  # Pass the gate that the scan enable opens on the way to the port
  set reaches_port 0
  if {$problem eq ""} {
    foreach item $reached {
      lassign $item pin pin_parity
      if {[string match *dbBTerm $pin]} {
        set ends [list $item]
      } elseif {[string match AND* [[[$pin getInst] getMaster] getName]]} {
        set ends {}
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set ends [reached_pins [$output getNet] $pin_parity]
          }
        }
      } else {
        continue
      }
      foreach end $ends {
        lassign $end port port_parity
        if {[string match *dbBTerm $port] && [$port getName] eq "scan_out\[$index\]"} {
          set reaches_port 1
          set parity $port_parity
        }
      }
    }
    if {$members == 0} {
      set problem "scan_in\[$index\] reaches no scan flop"
    } elseif {!$reaches_port} {
      set problem "the last of $members flops does not reach scan_out\[$index\]"
    }
  }
  if {$problem ne ""} {
    judge scan_shift 0 "scan chain $index" $problem
    continue
  }
  set clocks [lsort -unique $clocks]
  incr chained $members
  puts [format "scan: chain %d holds %d flops on %s and %s" $index $members [join $clocks {, }] \
    [expr {$parity ? "inverts" : "keeps the polarity"}]]
  lappend arguments "+chain_length_$index=$members" "+chain_invert_$index=$parity"
}

# Count the scan flops that no chain reaches, which the shift cannot test
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan: $chained of $scan_flops scan flops lie on the chains"

# Hand the lengths and polarities to the simulation
if {$failures == 0} {
  set handle [open $::env(CHAINS) w]
  puts $handle [join $arguments \n]
  close $handle
  puts "scan: wrote $::env(CHAINS)"
}
finish "scan chain trace"
