# ----------------------------------------------------------------------------
# image.tcl
# Picture of the top from its DEF
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [kit_view $platform_dir/lef/$master.lef $kit_dir/sg13g2_sram/lef/$master.lef]
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF_FILE)

save_image -resolution 2.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} $::env(IMAGE_FILE)
