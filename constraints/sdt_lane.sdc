# sdt_lane timing constraints, for the func and shift modes

if {![info exists SIGNOFF_MODE]} {
    set SIGNOFF_MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$SIGNOFF_MODE ni {func shift}} {
    error "sdt_lane.sdc: unknown mode '$SIGNOFF_MODE'"
}
set shift [expr {$SIGNOFF_MODE eq "shift"}]

# Clock
set period [expr {$shift ? 20.0 : 8.62}]
create_clock -name clk_sample -period $period [get_ports clk_sample]
set_clock_uncertainty -setup [expr {$shift ? 0.600 : 0.259}] [get_clocks clk_sample]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sample]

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

# Port delays count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set sample [at_mean_arrival clk_sample]

set north_inputs [get_ports {in_data[*] in_valid}]
set north_outputs [get_ports in_ready]
set south_inputs [get_ports {rst_sample_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set south_outputs [get_ports {event_valid event_data[*] reg_ack reg_rdata[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$shift} {
    # Every port: the top's 30% of the shift period, plus 2 ns for the
    # buffered wire from the top's west edge to the farthest lane (3 mm).
    set_input_delay {*}$sample -max [expr {0.40 * $period}] [all_inputs -no_clocks]
    set_input_delay {*}$sample -min 0.0 [all_inputs -no_clocks]
    set_output_delay {*}$sample -max [expr {0.40 * $period}] [all_outputs]
    set_output_delay {*}$sample -min 0.0 [all_outputs]
} else {
    # North edge: the top's laneN_* budget (45% in, 50% out) plus 0.43 ns
    # for the top's port buffer and the wire to the partition.
    set_input_delay {*}$sample -max [expr {0.50 * $period}] $north_inputs
    set_input_delay {*}$sample -min 0.0 $north_inputs
    set_output_delay {*}$sample -max [expr {0.55 * $period}] $north_outputs
    set_output_delay {*}$sample -min 0.0 $north_outputs

    # South edge: a top register next to the partition at the other end.
    # Inputs take its clock-to-output (0.5 ns) and 0.5 ns of buffer and
    # wire, outputs the same wire and its setup (0.3 ns). Both are rounded
    # up to 15% (1.29 ns).
    set_input_delay {*}$sample -max [expr {0.15 * $period}] $south_inputs
    set_input_delay {*}$sample -min 0.0 $south_inputs
    set_output_delay {*}$sample -max [expr {0.15 * $period}] $south_outputs
    set_output_delay {*}$sample -min 0.0 $south_outputs

    # Scan ports: the top's 30% plus 2 ns for the wire from its west edge.
    set_input_delay {*}$sample -max [expr {0.55 * $period}] $test_inputs
    set_input_delay {*}$sample -min 0.0 $test_inputs
    set_output_delay {*}$sample -max [expr {0.55 * $period}] $test_outputs
    set_output_delay {*}$sample -min 0.0 $test_outputs
}
