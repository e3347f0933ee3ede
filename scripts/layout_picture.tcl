# Picture of a layout for the run records: cells, macros and signal wiring, without supplies and fill
#
#   PICTURE_DEF=LAYOUT.def PICTURE_PNG=OUT.png [PICTURE_SCALE=UM_A_PIXEL] openroad -no_init -exit scripts/layout_picture.tcl
# (with QT_QPA_PLATFORM=offscreen where no display is open)

set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef]
read_lef [file join $platform lef sg13g2_tech.lef]
read_lef [file join $platform lef sg13g2_stdcell.lef]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef [file join $sram $macro.lef]
}
read_def $::env(PICTURE_DEF)

# About 860 pixels across the die, or PICTURE_SCALE um a pixel where given, so that two layouts
# drawn at one scale compare
set die [[ord::get_db_block] getDieArea]
set width [expr { double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
set scale [expr { [info exists ::env(PICTURE_SCALE)] ? $::env(PICTURE_SCALE) : $width / 860.0 }]
save_image -resolution $scale \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
