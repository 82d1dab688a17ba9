# Manufacturability rule: one site of padding each side of every flip-flop
# and of every cell with five or more LEF pins, supply pins counted

set sequential [lmap cell [get_lib_cells -filter "is_sequential==1" */*] {
    get_property $cell name
}]
set padded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[llength [$master getMTerms]] >= 5 || $name in $sequential} {
            lappend padded $name
        }
    }
}
if {![llength $padded]} {
    error "padding: no cell of the kit qualifies, so the LEF or Liberty was not read"
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padding: one site each side of [llength $padded] masters"
