# Netlist of a routed level with its supply connections, for LVS at the chip

source [file join [file dirname [info script]] .. common.tcl]
read_db $results/final.odb
write_verilog -include_pwr_gnd $::env(SUPPLY_NETLIST)
