# layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(INPUT_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(OUTPUT_PICTURE)
