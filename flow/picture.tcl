# Picture of a placed or routed level, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps on the upper layers would cover the cells at this scale
set hidden {}
foreach layer {Metal5 TopMetal1 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE)
