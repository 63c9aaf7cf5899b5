set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(PICTURE_STAGE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/$design.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$design eq "ete_top"} {
  read_lef $::env(PART_DIR)/ete_part.lef
}
read_def $results/$stage.def

# the rails would hide the cells
save_image -width $picture_width -display_option {Layers/Metal1 false} $results/$stage.png
