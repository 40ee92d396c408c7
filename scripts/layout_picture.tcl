# -----------------------------------------------------------------------------
# layout_picture.tcl: small PNG of a placed or routed macro
# -----------------------------------------------------------------------------

source $::env(PICTURE_SETTINGS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
