# estimates of the tree from the extraction rules, so that the builder sees
# the routed layers' resistance
set_extraction_rules_file $::platform/rcx_patterns.rules
