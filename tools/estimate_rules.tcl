# ESTIMATES FROM THE EXTRACTION RULES
# The platform's layer values priced the long clock branch into the east column of the
# derivative's top at 79 ps at FF on global routes, where extraction gives 50 ps, and hold
# repair padded the antenna chain for the difference. Estimates follow the kit's extraction
# rules instead; -flow keeps them when the flow sources the platform's values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
