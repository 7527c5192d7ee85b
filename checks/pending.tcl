# Pending rows of the project's own checks

set failures 0
set pending_count 0

# Read the rows whose key has no colon, since the others belong to the sign-off command
proc read_pending {path} {
  set rows [dict create]
  if {![file exists $path]} {
    return $rows
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^([^\s:#]+)\s+(.*\S)} $line -> key reason]} {
      dict set rows $key $reason
    }
  }
  close $handle
  return $rows
}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set pending [read_pending $pending_file]

# Return the reason of the pending row that covers a key, or an empty string
proc pending_reason {key} {
  dict for {pattern reason} $::pending {
    if {[string match $pattern $key]} {
      return $reason
    }
  }
  return ""
}

# Record one result under its key. A miss whose key is pending is printed and not counted. A pending
# row over a result that passes fails, since the row must then be removed.
proc judge {key passed item detail} {
  set reason [pending_reason $key]
  if {$passed && $reason eq ""} {
    puts "check: PASS $item: $detail"
  } elseif {$passed} {
    puts "check: FAIL $item: $detail, yet pending row $key stands"
    incr ::failures
  } elseif {$reason ne ""} {
    puts "check: PENDING $item: $detail ($key: $reason)"
    incr ::pending_count
  } else {
    puts "check: FAIL $item: $detail"
    incr ::failures
  }
}

# Print the tally and leave with the verdict
proc finish {name} {
  puts "check: $name: $::failures failed, $::pending_count pending"
  exit [expr {$::failures ? 1 : 0}]
}
