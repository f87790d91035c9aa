# psel ECO settings (ps). There are no hand edits today, so the block defines no eco_edits.

# The 20 ps of hold margin before routing kept 8 ps for detailed routing, which the extracted
# routes now show, so only the 4 to 6 ps that the block loses inside its top are kept.
set block(eco_setup_margin) 0
set block(eco_hold_margin) 6
