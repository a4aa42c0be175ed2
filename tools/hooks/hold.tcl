# Estimates from here on foretell extraction from the kit's rules, so that
# hold repaired on them still holds on the extracted routes
set_extraction_rules_file -flow $::platform_dir/rcx_patterns.rules
