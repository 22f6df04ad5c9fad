# picture of an ECO's layout, its used spares and changed nets highlighted

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $file
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# Names from a list file, first word of a line, without comments.
proc listed_names {path} {
    set names {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names [lindex [split $line] 0]
        }
    }
    close $file
    return $names
}

# Metal is drawn only on the layers named in PICTURE_LAYERS, so that the cells stay visible.
# Highlighted nets are drawn on every layer all the same.
set shown [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {}}]
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}

# used spares
set cells 0
set clusters [dict create]
foreach name [listed_names $::env(PICTURE_CELLS)] {
    if {[$block findInst $name] eq "NULL"} {
        error "frame_done_picture: no instance $name in $::env(INPUT_DEF)"
    }
    gui::highlight_inst $name $::env(PICTURE_CELL_GROUP)
    incr cells
    regexp {^(spare_c\d+_r\d+[a-z]?)_} $name -> cluster
    lassign [[$block findInst $name] getLocation] x y
    dict set clusters $cluster [list $x $y]
}

# Each cluster that the ECO takes cells from is named beside them, since its cells are a few
# pixels across in the picture.
set units [$block getDbUnitsPerMicron]
set middle [[$block getDieArea] xCenter]
dict for {cluster place} $clusters {
    lassign $place x y
    set east [expr {$x > $middle}]
    set label_x [expr {double($x) / $units + ($east ? -4 : 4)}]
    add_label -position [list $label_x [expr {double($y) / $units - 4}]] -anchor [expr {$east ? "top right" : "top left"}] \
        -color white -size $::env(PICTURE_LABEL_SIZE) $cluster
}

# changed nets
# The ECO's own nets take one colour and the release's nets that it joined another.
set nets 0
foreach name [listed_names $::env(PICTURE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "frame_done_picture: no net $name in $::env(INPUT_DEF)"
    }
    gui::highlight_net $name [expr {[string match $::env(PICTURE_NEW_NETS) $name] ? $::env(PICTURE_NEW_NET_GROUP) : $::env(PICTURE_NET_GROUP)}]
    incr nets
}
puts "frame_done_picture: $cells cells and $nets nets highlighted"

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(OUTPUT_PICTURE)
exit
