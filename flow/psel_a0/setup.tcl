# psel_a0 block settings: psel_lp's, with the revision's tie bits and spare cells

source [file join [file dirname [info script]] .. psel_lp setup.tcl]

# Each REVISION bit is a black box to synthesis, linked after it as a tie-high and a tie-low cell
set block(tie_bit_module) psel_tiebit
set block(tie_bit_cells) u_regs/u_revision/bit_*

# Spare cells for changes in metal alone: clusters for 2% of the cells in the rows, fixed before
# global placement (flow/common/spares.tcl)
set block(spare_share) 0.02
# Cells of psel_lp's routed layout (run 17) against those after its scan swap: 33,128 / 28,287
set block(spare_cell_growth) 0.171

# Scan chains ordered by clock gate within the stitch by location: at the clock tree it took the hold
# buffers from 1,933 to 1,517 (runs/19_psel_a0.rst)
set block(scan_order_by_gate) 1
