# Feedline row scan chain lengths

lassign $argv slice_args row_args
set slices 12

# Read the slice's chains, as the block's trace wrote them
if {![file exists $slice_args]} {
  puts "row-scan: FAIL no slice chains in $slice_args"
  exit 1
}
set handle [open $slice_args]
set lengths [dict create]
set inversions [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^\+chain_length_([0-9]+)=([0-9]+)$} $line -> chain value]} {
    dict set lengths $chain $value
  } elseif {[regexp {^\+chain_invert_([0-9]+)=([01])$} $line -> chain value]} {
    dict set inversions $chain $value
  }
}
close $handle
if {[dict size $lengths] != 8 || [dict size $inversions] != 8} {
  puts "row-scan: FAIL [dict size $lengths] chain lengths and [dict size $inversions] polarities in $slice_args, expected 8"
  exit 1
}

# Each row chain runs through every slice in ring order, and the row adds no inversion of its own
set handle [open $row_args w]
foreach chain [lsort -integer [dict keys $lengths]] {
  set length [expr {$slices * [dict get $lengths $chain]}]
  set invert [expr {($slices * [dict get $inversions $chain]) % 2}]
  puts $handle "+chain_length_$chain=$length"
  puts $handle "+chain_invert_$chain=$invert"
  puts "row-scan: chain $chain holds $slices x [dict get $lengths $chain] = $length flops and [expr {$invert ? "inverts" : "keeps the polarity"}]"
}
close $handle
