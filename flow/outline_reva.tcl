# Revision A outline

# Die in microns, a 3:1 strip
set die_width 2640
set die_height 880

# Pins are given against this outline's north-west corner.
set reference_height $die_height
