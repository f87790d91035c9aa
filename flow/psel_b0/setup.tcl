# psel_b0 block settings: psel_a0's, in the second die's narrower tile (the plan, "Derivative psel_b0")

source [file join [file dirname [info script]] .. psel_a0 setup.tcl]

# The tile is at most 215.0 um wide and psel_a0's 124.47 um high: psel_a0's rows in 3,901 sites
set block(core_size) {210.654 120.150}
set block(core_size,source) "the second die's tile, 215.0 x 124.47 um at most, less the die margin"
set block(die_goal) 26762

# psel_b0's own outline targets, held by the floorplan check with psel's bands (doc/design_review.rst, B3)
set block(utilization) 0.60
set block(aspect) 1.75

# Channel depths derived again from psel_a0's routed layout; the search channel's from the mouth
# rule on run 04's 823 wires. u_head looks at the back of the odd window column across the two
# halos alone, with its logic in the rows below it, since the six columns with a head channel of
# their own cannot hold the tile (doc/floorplan.rst, "psel_b0")
set block(channels) {
    search {depth 22.0 macros {u_win0_even u_win0_odd u_win1_even u_win1_odd}}
    head {depth 0.0 macros u_head}
    parse {depth 13.0 macros {u_cand0 u_cand1}}
    trace {depth 6.0 macros {u_choice u_seg_hist u_page_hist}}
}

# The strap moves of all column groups are chosen together, and rows that would end under a top
# strap are cut back clear of it; moves alone cannot clear the edges of the group that u_head joins
# (doc/design_review.rst, B1)
set block(strap_moves) joint
set block(row_trim) 1

# Each spare flop hangs on the nearest ungated leaf of its clock, placed at the clock tree, and
# reports/spare_leaves.txt gives its distance to its leaf and to the nearest ungated one
# (flow/common/spare_leaves.tcl)
set block(spare_leaf) nearest_ungated
