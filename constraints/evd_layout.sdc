# Layout additions, read after evd_func.sdc

# Scan enable
# The layout leaves scan_en free so that its buffer tree and the scan
# flops' enable pins are timed, and shift paths get hold repair with the
# functional ones. Sign-off holds it in each mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 300 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
