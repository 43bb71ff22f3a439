# picture of a stage's DEF, drawn by OpenROAD's viewer: openroad -exit scripts/layout_image.tcl, with LAYOUT_DEF and
# LAYOUT_IMAGE set
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(RAM_MASTERS) {
    read_lef $::env(SRAM_DIR)/lef/$ram.lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/StdCells" visible true
save_image -resolution 2.0 $::env(LAYOUT_IMAGE)
