# Gate netlist of a layout stage's database, without taps and fill
# EVD_DB names the database and EVD_VERILOG the netlist to write

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(EVD_DB)
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(EVD_VERILOG)
