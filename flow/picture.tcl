# layout picture from a DEF

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(INPUT_DEF)

# Metal is drawn only on the layers named in PICTURE_LAYERS, because the grid and the cells' own
# M1 would otherwise hide every cell outline.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
# Cells whose names match a pattern of PICTURE_HIGHLIGHT are highlighted, which needs the GUI
# session.
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            if {[string match $pattern [$inst getName]]} {
                gui::highlight_inst [$inst getName] 0
                break
            }
        }
    }
}

# The picture covers the die exactly, so that places can be marked on it afterwards.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(OUTPUT_PICTURE)
exit
