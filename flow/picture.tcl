# Picture of a placed or routed layout, for openroad with QT_QPA_PLATFORM=offscreen
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
set layers TopMetal1
if {[info exists ::env(PICTURE_LAYERS)]} { set layers $::env(PICTURE_LAYERS) }
foreach layer $layers { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
