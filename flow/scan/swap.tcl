# Replace each flip-flop by its scan twin, with scan enable on scan_en

# The twin is the kit's cell of the same name with an s in front
# (sg13g2_dfrbp_1 becomes sg13g2_sdfrbp_1). Scan data stays open until the
# chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan: the design has no connected scan_en port"
}
set enable [$enable_port getNet]

set twins {}
foreach cell [get_lib_cells -filter "is_sequential==1" */sg13g2_df*] {
    set name [get_property $cell name]
    set twin [$db findMaster [regsub {^sg13g2_} $name sg13g2_s]]
    if {$twin ne "NULL"} {
        dict set twins $name $twin
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins $master] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
if {!$swapped} {
    error "scan: no flip-flop was replaced"
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
