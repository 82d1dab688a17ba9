# sdt_top timing constraints, for the func and shift modes

if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
    error "sdt_top.sdc: unknown mode '$SIGNOFF_MODE'"
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]

# Clocks
set sample_period [expr {$shift ? 20.0 : 8.62}]
set fabric_period [expr {$shift ? 20.0 : 10.0}]
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup [expr {$shift ? 0.600 : 0.259}] [get_clocks clk_sample]
set_clock_uncertainty -setup [expr {$shift ? 0.600 : 0.300}] [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_sample clk_fabric}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# In shift, scan_en opens every clock gate and test_mode holds the
# asynchronous resets off. Both are constant for the whole mode.
set_case_analysis $shift [get_ports scan_en]
# See scan_en above.
set_case_analysis $shift [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_sample]
set fabric [at_mean_arrival clk_fabric]

proc port_delays {clock period input_share output_share names args} {
    set inputs [get_ports $names -filter "direction == input"]
    set outputs [get_ports $names -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock {*}$args -max [expr {$input_share * $period}] $inputs
        set_input_delay {*}$clock {*}$args -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock {*}$args -max [expr {$output_share * $period}] $outputs
        set_output_delay {*}$clock {*}$args -min 0.0 $outputs
    }
}

set lane_ports {lane*_data[*] lane*_valid lane*_ready}
set timebase_ports {timebase_*}
set record_ports {record_data[*] record_valid record_ready}
set ahb_ports {ahb_*}

if {$shift} {
    # Shift holds every port to 30% of the period.
    port_delays $sample $sample_period 0.30 0.30 [concat $lane_ports $timebase_ports $record_ports]
    port_delays $fabric $fabric_period 0.30 0.30 $ahb_ports
} else {
    # North edge
    port_delays $sample $sample_period 0.45 0.50 $lane_ports

    # East edge
    port_delays $sample $sample_period 0.65 0.65 $timebase_ports

    # South edge
    port_delays $sample $sample_period 0.50 0.50 $record_ports
    port_delays $fabric $fabric_period 0.45 0.50 $ahb_ports
}

# West edge, 30% in both modes. Chains 0 to 19 are in the sample domain and
# chain 20 in the fabric domain. scan_en and test_mode reach both domains.
set sample_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend sample_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_delays $sample $sample_period 0.30 0.30 $sample_chains
port_delays $fabric $fabric_period 0.30 0.30 {scan_in[20] scan_out[20]}
port_delays $sample $sample_period 0.30 0.30 {scan_en test_mode}
port_delays $fabric $fabric_period 0.30 0.30 {scan_en test_mode} -add_delay

# Resets
# rst_sample_n is asynchronous to both clocks and is released through reset
# synchronizers, so it has no port delay, and its paths are bounded by one
# sample period instead.
set_max_delay -ignore_clock_latency -from [get_ports rst_sample_n] 8.62
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_sample_n]
# rst_fabric_n is the AHB bus's HRESETn, whose release AHB-Lite makes
# synchronous to HCLK. It clears the AHB port's address-phase registers
# directly, so its release is timed as recovery and removal, at 30% of the
# period as the south edge's other control inputs.
port_delays $fabric $fabric_period 0.30 0.30 rst_fabric_n

# Crossings
# Every path between the two clocks ends in a two-stage synchronizer, or
# carries address and data that the register handshake holds while its
# request or acknowledge passes one. One period of the receiving clock
# bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric] 10.0
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# As above, bounded by one sample period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample] 8.62
# See the hold exception above.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
