# Supply pins only on the level's top supply layer

# pdngen also makes pins where the Metal5 straps meet the die edge. The
# parent joins a level from above only, so those are removed.
set pin_layer $::supply_pin_layer
foreach net {VDD VSS} {
    set term [[ord::get_db_block] findBTerm $net]
    if {$term eq "NULL"} {
        error "supply: no $net pin"
    }
    set kept 0
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} {
                odb::dbBox_destroy $box
            } else {
                incr kept
            }
        }
    }
    if {!$kept} {
        error "supply: $net has no pin on $pin_layer"
    }
}
