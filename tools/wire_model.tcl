# Wire estimates from the kit's extraction rules, so that the tree stage and the repair after
# global routing see the clock arrivals that the routed extraction gives.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
