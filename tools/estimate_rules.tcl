# Estimates from the kit's extraction rules from here on. A later set_layer_rc -layer or
# set_wire_rc ends them, and -fitted on those keeps the rules for every net.
set_extraction_rules_file $tech(rc_rules)
