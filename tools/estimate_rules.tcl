# Estimates from the extraction rules
# Without the rules the router's estimates price wires by the platform's layer values, which read the
# clock nets 10 to 26% heavier than extraction, so capturing registers on longer branches looked late
# and got hold cells that the routed block did not need.
set_extraction_rules_file $::env(RCX_RULES)
