# Supply nets and the geometry of the Metal5 windows

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A Metal5 strap sits in the middle of the window between two reserved
# tracks, with the wide-wire spacing (0.24 um) to a minimum wire on either
# track. pdngen drops without a word any strap that touches a blockage.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set reserved_pitch [microns [expr {5 * [$metal5 getPitch]}]]
set window_strap 1.4
set core_bottom [microns [[[ord::get_db_block] getCoreArea] yMin]]
set window_offset [expr {fmod($reserved_pitch / 2 - $core_bottom + 100 * $grid_step, $grid_step)}]
set strap_pitch 75.6
