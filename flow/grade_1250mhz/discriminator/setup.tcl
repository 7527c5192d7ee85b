# Discriminator layout settings, 1.25 GHz grade: those of the 1.0 GHz releases, and what the grade changes

source [file join [file dirname [info script]] ../../discriminator/setup.tcl]

# Overflowing global-route places that detailed routing may start from. The grade's first global route
# left 8 and, rerouted after repair, 12, each one to four tracks over the kept-back capacity with free
# tracks left, all in gcells that an obstacle's edge cuts: the notch's inner corner, lane B's column's east
# edge at the file's top, and the weight channel's mouth. Detailed routing from them closed with no
# violation in six rounds (run record 23); a cap on the cell density at the corner moved the overflow
# north of it and raised it to 90 places.
set route_start_overflow 12
