# Revision B outline

source flow/outline_reva.tcl

# Remove the south 6% of the height
# The cut is rounded up to whole horizontal tracks, so that every west and east
# pin keeps its place against the north-west corner and stays on a track.
set south_cut [snap_up [expr {0.06 * $reference_height}] $track_pitch_y]
set die_height [expr {$reference_height - $south_cut}]
