# Discriminator layout settings, release 1.2: those of 1.0, and what the power recovery changes

source [file join [file dirname [info script]] ../../discriminator/setup.tcl]

# Overflowing global-route places that detailed routing may start from. The first global route of 1.2 left
# five, each one to three horizontal tracks over, in the gcells that straddle lane B's column east edge at
# the weight channel's mouth, where 1.0 counts two: these gcells are counted with the macro's blocked tracks.
set route_start_overflow 5
