# picture of a stage's DEF, drawn by OpenROAD's viewer: openroad -exit scripts/layout_image.tcl, with LAYOUT_DEF and
# LAYOUT_IMAGE set, and LAYOUT_RESOLUTION in um a pixel (2 by default)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)

set resolution 2.0
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}

# cells, RAMs and the clock nets; the supply straps would cover the rest
set options {}
foreach {control visible} {Layers/* true Nets/* false Nets/Clock true Instances/* true} {
    lappend options -display_option [list $control $visible]
}
save_image {*}$options -resolution $resolution $::env(LAYOUT_IMAGE)
