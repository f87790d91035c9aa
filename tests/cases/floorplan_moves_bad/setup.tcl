# Bad input of the joint strap moves (doc/design_review.rst, B1): psel_b0's settings with the plan's
# six columns as first drawn, the head channel 4.5 um deep and the rows ending at the halos, so
# that only the moves may clear the top straps. They cannot hold every channel at its depth, and
# the floorplan step must stop with the figure.
source [file join [file dirname [info script]] .. .. .. flow psel_b0 setup.tcl]
dict set block(channels) head depth 4.5
set block(row_trim) 0
