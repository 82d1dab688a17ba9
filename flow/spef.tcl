# Parasitics of a level's final layout, one SPEF a corner

source [file join [file dirname [info script]] common.tcl]
read_kit typ_1p20V_25C
read_db $results/final.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set nominal [file join $results final_typ_1p20V_25C.spef]
write_spef $nominal

# Corner capacitance
# The kit's rules hold one nominal model and no corner models. As sign-off
# does, the slow corner takes the nominal capacitance times 1.12 and the fast
# corner times 0.88, both ground and coupling. Resistance stays nominal.
proc scale_capacitance {source target factor} {
    set input [open $source]
    set output [open $target w]
    set section ""
    while {[gets $input line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set section [lindex [split $line] 0]
            if {$section eq "*D_NET"} {
                lassign $line keyword net total
                set line "*D_NET $net [format %.6g [expr {$total * $factor}]]"
            }
        } elseif {$section eq "*CAP" && [regexp {^(.*\s)(\S+)\s*$} $line -> head value]} {
            set line $head[format %.6g [expr {$value * $factor}]]
        }
        puts $output $line
    }
    close $input
    close $output
}

foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    scale_capacitance $nominal [file join $results final_$corner.spef] $factor
}
