# Release copy without the reset-seen guard

lassign $argv copy out
if {![file exists $copy/design.json]} {
    puts "unguard: no $copy/design.json"
    exit 1
}

# Copy the release's RTL, bench and design description
file delete -force $out
file mkdir $out
foreach part {rtl tb design.json} {
    file copy $copy/$part $out/$part
}

# Drop the guard term, such as || !reset_seen, from every rule's disable condition
set guard {\s*\|\|\s*!\s*(\$sampled\([a-z_]*reset_seen[a-z_]*(\[[0-9]+\])?\)|[a-z_]*reset_seen[a-z_]*(\[[0-9]+\])?)}
set removed 0
set rules 0
foreach path [lsort [glob $out/rtl/*.sv]] {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    foreach line $lines {
        if {[string match "*assert property*" $line]} {
            incr rules
        }
        if {[string match "*disable iff*" $line]} {
            incr removed [regsub -all -- $guard $line {} line]
            if {[string match "*reset_seen*" $line]} {
                puts "unguard: a guard is left in [file tail $path]: [string trim $line]"
                exit 1
            }
        }
        lappend kept $line
    }
    set channel [open $path w]
    puts -nonewline $channel [join $kept \n]
    close $channel
}

# Stop unless every rule had its guard
puts "unguard: removed $removed guard terms from $rules rules in $out/rtl"
if {$removed == 0 || $removed != $rules} {
    puts "unguard: expected one guard term for each rule"
    exit 1
}

# Point the design description at the copy
set channel [open $out/design.json]
set text [read $channel]
close $channel
set text [string map [list "\"$copy/" "\"$out/"] $text]
set channel [open $out/design.json w]
puts -nonewline $channel $text
close $channel
