# Synthesis of one level, from the environment that tools/tools.mk sets

foreach name {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT PDK_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $threads

# Libraries: slow corner first, since it sets the units, and macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells kept out of the netlist. Clock gates come only from the RTL's own
# wrapper, scan flops are swapped in by the layout, and delay cells are left
# for hold repair after the clock tree.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Registers stay one to one with the RTL, so that the sign-off RTL check
# can pair them. Register outputs keep their polarity for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

set options [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend options -blackbox $module }
}
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach parameter $::env(SYNTH_PARAMS) { lappend options -parameter $parameter }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# Functional constraints
set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the registers' mean clock arrival, as at sign-off.
# A given latency stops synthesis from moving them by the depth of the tree.
set_clock_latency 0 [all_clocks]

# Room for what the layout loses: a late derate 5% over the sign-off one
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results
report_cell_usage -flat
report_estimate -path_count 4
report_checks -path_count 10 -group_path_count 10
