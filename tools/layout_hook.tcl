# laypnr additions to the layout stages behind the clock tree

# Estimates follow the extraction rules. Without them laypnr prices a clock trunk about three
# times slower than extraction finds it (98 ps against 30 ps on the 127 um to the west wing).
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
