# Generated test input for the floorplan check: a copy of the placed layout with three faults
# that the check must report. One mirrored line macro loses its mirror (R0 or R90), so its pins
# face away from its partner, s_axis_tvalid is moved to the east edge, and a buffer is hung on the
# path from the m_axis_tvalid register to its port, and one table bank's clock gate is moved
# far from its clock pin. Run by make check-bad-floorplan, which expects the facing_pairs,
# pin_sides, output_registers and macro_clock_gates items to fail.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# a line macro turned away from its partner
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$inst getOrient] in {MY MYR90}} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "R90"}]
        $inst setPlacementStatus FIRM
        break
    }
}

# a video input on the east edge
set die [$block getDieArea]
place_pin -pin_name s_axis_tvalid -layer M4 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]

# a second load on an output register's path
set port_net [[$block findBTerm m_axis_tvalid] getNet]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_output_tap]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        # placement keeps the path's nets from repair, and the damage must get past that
        if {$input ne "NULL"} {
            [$input getNet] setDoNotTouch 0
            [$tap findITerm A] connect [$input getNet]
        } else {
            $port_net setDoNotTouch 0
            [$tap findITerm A] connect $port_net
        }
    }
}

# a macro clock gate far from its macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        $gate setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
        break
    }
}

write_db $::env(OUTPUT_DB)
