read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# the ECO's new cells in one highlight group and the nets that it routed again in another, over the
# cells and macros without the supply grid
set stream [open $::env(PICTURE_OBJECTS)]
foreach line [split [read $stream] "\n"] {
  lassign $line kind name
  switch $kind {
    cell { gui::highlight_inst $name 0 }
    net { gui::highlight_net $name 1 }
  }
}
close $stream
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
