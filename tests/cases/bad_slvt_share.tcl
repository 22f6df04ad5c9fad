# Generated test input for the SLVT share check: a copy of the layout in which every other
# LVT and RVT logic cell is swapped for its SLVT twin, about half of all cells. Run by make
# slvt-share-bad, which expects the SLVT share to fail.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    # The database refuses to change a do-not-touch cell (port and scan enable buffers, spare
    # cells), so those keep their threshold.
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} {
        continue
    }
    if {[incr index] % 2} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "bad_slvt_share: $swapped cells swapped for SLVT"

write_db $::env(OUTPUT_DB)
