# Wire estimates: the platform's layer values, then the router's forecast from the kit's extraction rules.
# -flow keeps the rules in force when later platform scripts set layer values again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
