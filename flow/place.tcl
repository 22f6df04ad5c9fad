# dmap placement at the slow corner, with scan chains stitched by location

source flow/setup.tcl
source flow/scan.tcl
file mkdir $::env(REPORT_DIR)

# rough placement, then chains
global_placement -skip_nesterov_place -density $::env(PLACE_DENSITY)
stitch_scan_chains $::env(SCAN_CHAINS)
# The constraints name the lockup latches, which exist only from here on.
read_sdc $::env(FLOW_SDC)

# port buffers
# Every switching port gets a buffer of its own, kept out of repair's reach, because repair
# removed a few of them in later stages (rst_n and scan_out[2] at TAPS = 10). buffer_ports
# passes by the inputs held by case analysis and the outputs that the chains drive, so those
# get one here.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] in {POWER GROUND} || [$port getName] in {clk pclk} || $net eq "NULL"} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -glob $masters BUF*]] > 0} {
        set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_$port_buffers"]
        set port_net [odb::dbNet_create $block "port_net_$port_buffers"]
        $port disconnect
        $port connect $port_net
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    foreach iterm [[$port getNet] getITerms] {
        [$iterm getInst] setDoNotTouch 1
    }
}
puts "place: $port_buffers ports buffered by hand"

# port buffers at their pins
# Global placement pulled a port's buffer toward the logic behind it, 40 to 60 um from the pin
# in trial layouts, which put a long wire on the video outputs. Each buffer is held at the
# core's edge beside its pin while the cells are spread, and legalizing then puts it on the
# nearest free site.
set core [$block getCoreArea]
set port_buffer_insts {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getSigType] in {POWER GROUND} || [$port getName] in {clk pclk} || $net eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        set master [$buffer getMaster]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend port_buffer_insts $buffer
    }
}

# macro clock gates
# Each macro's clock gate is held in the channel beside the macro's clock pin, just outside
# the halo, while the cells are spread. The gated net then stays a few um long, and the tree
# reaches the gate where the macro is. The gate drives the macro's 25 fF clock pin alone, so
# it is sized up: the x2 gate of the wrapper took 86 ps to the pin at SS in trial u3.
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set macro_gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
set macro_gate_insts {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set clock_pin [$macro findITerm clk]
    set gate {}
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "place: the clock of macro [$macro getName] comes from no clock gate"
    }
    set pin_box [$clock_pin getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $halo}]
    }
    $gate swapMaster $macro_gate_master
    $gate setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $gate setPlacementStatus FIRM
    lappend macro_gate_insts $gate
}
puts "place: [llength $macro_gate_insts] macro clock gates beside their clock pins"

# output drivers
# The output registers have only an inverted output, so each video output runs through an
# inverter, which synthesis sized for area. An INVx1 drove the port buffer with 74 ps of slew
# in trial t10, and register to port took 138 ps at SS. Every inverter or buffer between a
# video output register and its port buffer is an x3 LVT cell, kept from repair, and so is
# every net on that path: repair once put a chain of inverters between the m_axis_tuser
# register and its driver, with a branch to the register's other loads (release 1.3's first
# layout), which left the port's timing to more than the register.
set output_drivers 0
foreach port [$block getBTerms] {
    if {![string match m_axis_* [$port getName]]} {
        continue
    }
    set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set net [[$port_buffer findITerm A] getNet]
    while {1} {
        $net setDoNotTouch 1
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(INV|BUF)x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [[$driver getMaster] getName] -> kind]} {
            break
        }
        $driver swapMaster [[ord::get_db] findMaster ${kind}x3_ASAP7_75t_L]
        $driver setDoNotTouch 1
        incr output_drivers
        set net [[$driver findITerm A] getNet]
    }
}
puts "place: $output_drivers output drivers sized up"

# timing-driven placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach inst [concat $port_buffer_insts $macro_gate_insts] {
    $inst setPlacementStatus PLACED
}

# The floorplan's regions have placed their units. They go now, because the placer keeps every
# other cell out of a region, and clock, repair and hold buffers must be free to go in.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# scan enable
build_scan_enable_tree

# repair
# Legalizing moves the cells that repair rebuilt, by up to some tens of um in the crowded
# channels, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 > $::env(REPORT_DIR)/hold.txt
report_design_area > $::env(REPORT_DIR)/area.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
