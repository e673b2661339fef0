# =============================================================================
# image.tcl    Picture of a stage's layout from its DEF
# =============================================================================

set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DIR)/$stage.def

# Cells, macros and pins, without the grid that would hide them
set image [file normalize $::env(IMAGE_DIR)/$stage.png]
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
