# STATUS.FRAME_DONE on release 1.4's routed database, in metal and vias alone

set ::clock_tree_built 1
source flow/setup.tcl
file mkdir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every net whose pins change, and those of them that lose a pin. A net that only gains a
# load keeps its wires, and the router adds the branch, so that the clock leaf and the
# register decodes keep their timing to every old pin.
set touched {}
set stripped {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "frame_done: no instance $name"
    }
    return $inst
}

proc net_at {inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "frame_done: no net on $inst_name/$pin"
    }
    return [$iterm getNet]
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "frame_done: no net $name"
    }
    return $net
}

# Holds a net found by name to the driver that the plan traced for it, so that a database
# other than release 1.4's stops the ECO here.
proc expect_driver {net master pin} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set found "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
            if {[string match $master/$pin $found]} {
                return $net
            }
            error "frame_done: [$net getName] is driven by $found, not $master/$pin"
        }
    }
    error "frame_done: [$net getName] has no driver"
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "frame_done: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched $net
    return $net
}

# Spares are fixed and do-not-touch, and stay so once they are wired.
proc connect {inst_name pin net} {
    set inst [instance $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        lappend ::stripped $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    lappend ::touched $net
    $inst setDoNotTouch $held
}

# The net of the core reset after its synchronizer, at the polarity asked for (0 for srst,
# 1 for its complement), whose driver stands nearest to a point. The search follows the
# reset's buffers and inverters from the synchronizer's last stage.
proc reset_net {polarity x y} {
    set source [net_at {u_core_reset_clk.u_sync.stage2$_DFF_P_} QN]
    set found [list $source 0]
    set best {}
    while {[llength $found]} {
        set found [lassign $found net inverted]
        if {$inverted == $polarity} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] px py
                    set distance [expr {abs($px - $x) + abs($py - $y)}]
                    if {$best eq "" || $distance < [lindex $best 1]} {
                        set best [list $net $distance]
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                    set output [[$iterm getInst] findITerm Y]
                    lappend found [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]
                }
            }
        }
    }
    return [lindex $best 0]
}

# spare clusters
# The flop and its logic stand in the cluster under the APB pins, beside the register file's
# answer register, and the STATUS read in the cluster west of it. The update comes from the
# checksum unit, 340 um east, and an inverter beside it and one halfway carry it, so that no
# spare drives more than about 190 um: a single inverter for the whole way left 339 ps of slew
# at the far end (trial e4).
set east spare_c30_r09
set middle spare_c21_r13
set cluster spare_c10_r16
set reader spare_c08_r16
foreach name [list ${east}_nand_0 ${east}_inv_0 ${east}_nor_0 ${east}_inv_1 ${middle}_inv_0 \
        ${cluster}_inv_0 ${cluster}_nor_0 ${cluster}_oai ${cluster}_gate ${cluster}_select ${cluster}_flop_0 \
        ${reader}_nand_0 ${reader}_nor_0 ${reader}_select] {
    instance $name
}
lassign [[instance ${cluster}_flop_0] getLocation] cluster_x cluster_y

# nets of release 1.4 that the bit needs
# The result registers' gate opens on the store or the core reset. Its AND terms give the
# store alone, since the reset's own path to the gate is 400 ps long and would leave the new
# gate's enable no time after the 340 um wire (trial e4).
set result_enable [expect_driver [net_at u_checksum.u_result_gate.u_icg ENA] AO32x1_ASAP7_75t_SL Y]
set result_gate_driver [[lindex [lsearch -inline -all -not [lmap iterm [$result_enable getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] {}] 0] getName]
set store_terms [lmap pin {A1 A2 A3} {net_at $result_gate_driver $pin}]
set status_write [expect_driver [named_net _055838_] AO21x2_ASAP7_75t_L Y]
set write_data_16_n [net_at {u_apb.command_data_q[16]$_DFF_P_} QN]
set read [expect_driver [named_net _019187_] INVx3_ASAP7_75t_L Y]
set is_status [expect_driver [named_net net10182] INVx1_ASAP7_75t_R Y]
set core_reset [reset_net 0 $cluster_x $cluster_y]
set core_reset_n [reset_net 1 $cluster_x $cluster_y]
set clock [net_at u_ingress.u_row_gate.u_icg CLK]
set answer_pin {u_regs.resp_read_data_q[16]$_SDFF_PP0_}
set answer [net_at $answer_pin D]
puts "frame_done: store terms [lmap net $store_terms {$net getName}] of $result_gate_driver"
puts "frame_done: status write [$status_write getName], write data 16 [$write_data_16_n getName] (inverted)"
puts "frame_done: read [$read getName], STATUS select [$is_status getName], clock [$clock getName]"
puts "frame_done: core reset [$core_reset getName], inverted [$core_reset_n getName], answer bit 16 [$answer getName]"

# store, beside the checksum unit, and carried west
lassign $store_terms first second third
set partial_n [new_net frame_done_store_partial_n]
connect ${east}_nand_0 A $first
connect ${east}_nand_0 B $second
connect ${east}_nand_0 Y $partial_n
set third_n [new_net frame_done_store_third_n]
connect ${east}_inv_0 A $third
connect ${east}_inv_0 Y $third_n
set store_east [new_net frame_done_store_east]
connect ${east}_nor_0 A $partial_n
connect ${east}_nor_0 B $third_n
connect ${east}_nor_0 Y $store_east
set store_n [new_net frame_done_store_n]
connect ${east}_inv_1 A $store_east
connect ${east}_inv_1 Y $store_n
set store [new_net frame_done_store]
connect ${middle}_inv_0 A $store_n
connect ${middle}_inv_0 Y $store

# gate enable: store or core reset, or a write of 1 to bit 16
set load_n [new_net frame_done_load_n]
connect ${cluster}_nor_0 A $store
connect ${cluster}_nor_0 B $core_reset
connect ${cluster}_nor_0 Y $load_n
set status_write_n [new_net frame_done_status_write_n]
connect ${cluster}_inv_0 A $status_write
connect ${cluster}_inv_0 Y $status_write_n
set enable [new_net frame_done_enable]
connect ${cluster}_oai A1 $status_write_n
connect ${cluster}_oai A2 $write_data_16_n
connect ${cluster}_oai B $load_n
connect ${cluster}_oai Y $enable

# gate and flop
# The gate's test enable stays tied low: the flop is in no chain, so shift needs no edge at it.
# The select is an AND here, with its second pair left on the low tie.
set gated_clock [new_net frame_done_clk]
connect ${cluster}_gate CLK $clock
connect ${cluster}_gate ENA $enable
connect ${cluster}_gate GCLK $gated_clock
set next [new_net frame_done_next]
connect ${cluster}_select A1 $store
connect ${cluster}_select A2 $core_reset_n
connect ${cluster}_select Y $next
set state_n [new_net frame_done_q_n]
connect ${cluster}_flop_0 CLK $gated_clock
connect ${cluster}_flop_0 D $next
connect ${cluster}_flop_0 QN $state_n

# STATUS read of bit 16, ORed into the answer register's input
set status_read_n [new_net frame_done_status_read_n]
connect ${reader}_nand_0 A $read
connect ${reader}_nand_0 B $is_status
connect ${reader}_nand_0 Y $status_read_n
set status_bit [new_net frame_done_read]
connect ${reader}_nor_0 A $status_read_n
connect ${reader}_nor_0 B $state_n
connect ${reader}_nor_0 Y $status_bit
set tie_high [named_net ${reader}_tie_hi]
set answer_16 [new_net frame_done_answer_16]
connect ${reader}_select A1 $status_bit
connect ${reader}_select A2 $tie_high
connect ${reader}_select B1 $answer
connect ${reader}_select B2 $tie_high
connect ${reader}_select Y $answer_16
connect $answer_pin D $answer_16

# routing of the changed nets
set touched [lsort -unique $touched]
set names [lsort [lmap net $touched {$net getName}]]
puts "frame_done: [llength $touched] nets changed: $names"
set file [open $::env(REPORT_DIR)/changed_nets.txt w]
puts $file [join $names \n]
close $file

global_route -start_incremental
foreach net [lsort -unique $stripped] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
flow_hook route_check

# final views
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# extracted timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_parasitics $::env(OUTPUT_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $::env(REPORT_DIR)/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.txt

# the ECO's own paths at each corner
set paths $::env(REPORT_DIR)/frame_done_paths.txt
file delete -force $paths
foreach corner {slow fast} {
    foreach net {frame_done_store frame_done_load_n frame_done_enable frame_done_next frame_done_answer_16} {
        report_checks -through [get_nets $net] -path_delay max -corner $corner -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $paths
        report_checks -through [get_nets $net] -path_delay min -corner $corner -format full_clock_expanded \
            -fields {slew cap} -digits 1 >> $paths
    }
}
report_clock_skew > $::env(REPORT_DIR)/skew.txt
