# Timing of the sample reset into the lane's memories
#
# The memories' enable, write, read and address pins come from flops with an
# asynchronous clear. Their reset must reach those pins in step with
# clk_sample, so that it meets the memories' setup and hold. Clear arcs are
# timed here, which sign-off's timing leaves out. A path from the lane's
# rst_sample_n port through a clear arc to a memory pin is a fault, since
# the top asserts that port asynchronously, and so is negative slack on the
# clocked paths through the clear arcs.

set corner $::env(CORNER)
set out_dir $::env(RESET_DIR)
file mkdir $out_dir
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL: $text"
}

read_liberty [file join $::env(CELL_LIB_DIR) sg13g2_stdcell_$corner.lib]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LANE_VERILOG)
link_design sdt_lane
read_spef $::env(LANE_SPEF)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

# Memory control pins and the flops that drive them
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"]
if {[llength $memories] != 2} {
    fault "expected the lane's two memories, found [llength $memories]"
}
set control_pins {}
foreach memory $memories {
    foreach name {A_MEN A_WEN A_REN A_ADDR*} {
        foreach pin [get_pins -quiet [get_full_name $memory]/$name] {
            lappend control_pins $pin
        }
    }
}
set clear_pins {}
foreach pin $control_pins {
    set flops [get_cells -quiet [get_fanin -to $pin -flat -only_cells -startpoints_only] -filter "is_sequential == 1"]
    if {![llength $flops]} {
        fault "no flop drives [get_full_name $pin]"
        continue
    }
    foreach flop $flops {
        set clear [get_pins -quiet [get_full_name $flop]/RESET_B]
        if {![llength $clear]} {
            fault "[get_full_name $pin] is driven by [get_full_name $flop], which has no clear"
            continue
        }
        lappend clear_pins {*}$clear
    }
}
set clear_pins [lsort -unique $clear_pins]
puts "memory control pins: [llength $control_pins], driven by [llength $clear_pins] flops with a clear"
if {![llength $control_pins] || ![llength $clear_pins]} {
    fault "no memory control pin or clear found"
}

set report [open [file join $out_dir reset_path_$corner.rpt] w]
puts $report "corner $corner: [llength $control_pins] memory control pins, [llength $clear_pins] flops with a clear"

# The port must reach the memories only through a clock edge
with_output_to_variable text {
    report_checks -path_delay min_max -from [get_ports rst_sample_n] -through $clear_pins -to $control_pins \
        -format full -digits 3 -no_line_splits
}
puts $report "\nfrom the port rst_sample_n through a clear arc:"
puts $report $text
if {![regexp {No paths found} $text]} {
    fault "a path from rst_sample_n reaches a memory control pin through a clear arc without a clock edge"
}

# Clocked paths through the clear arcs
set check [expr {[string match slow* $corner] ? "max" : "min"}]
with_output_to_variable text {
    report_checks -path_delay $check -through $clear_pins -to $control_pins -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3 -no_line_splits
}
puts $report "\nclocked paths through the clear arcs ($check):"
puts $report $text
if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
    fault "no clocked path through a clear arc to a memory control pin ($check)"
} else {
    puts "worst $check slack through the clear arcs: $slack ns"
    puts $report "worst $check slack: $slack ns"
    if {$slack < 0} {
        fault "negative $check slack through the clear arcs: $slack ns"
    }
}
close $report

if {[llength $faults]} {
    puts "reset path $corner: FAIL, [llength $faults] faults"
    exit 1
}
puts "reset path $corner: PASS"
