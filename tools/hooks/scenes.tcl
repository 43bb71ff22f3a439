# estimates priced by the extraction rules, so that they foretell the routed wires
set_extraction_rules_file $::platform/rcx_patterns.rules
