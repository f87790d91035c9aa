# Bad input of the joint strap moves (doc/design_review.rst, B1): psel_b0's settings with the rows
# ending at the halos, so that only the moves may clear the top straps. The six columns then cannot
# hold every channel at its depth, and the floorplan step must stop with the figure.
source [file join [file dirname [info script]] .. .. .. flow psel_b0 setup.tcl]
set block(row_trim) 0
