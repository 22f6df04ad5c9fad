# spare cell clusters: contents, ties, placement, reach and their share of the placed cells

foreach name {MEASURE_DB SPARE_REACH MACRO_HALO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spares: FAIL $name is not set"
        exit 1
    }
}
if {![file isfile $::env(MEASURE_DB)]} {
    puts "spares: FAIL no layout database '$::env(MEASURE_DB)'"
    exit 1
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

# Every cluster holds exactly these cells, all LVT.
set contents {TIELOx1 1 TIEHIx1 1 INVx2 2 NAND2x2 2 NOR2x2 2 AOI21x1 1 OAI21x1 1 XOR2x2 1 AO22x2 1 DFFHQNx1 2 ICGx2 1}
set flavor _ASAP7_75t_L
set wanted [dict create]
dict for {master count} $contents {
    dict set wanted $master$flavor $count
}

# Failures by item, printed together at the end.
set failures [dict create]
proc fail {item text} {
    dict lappend ::failures $item $text
}

set dbu_per_um [$block getDbUnitsPerMicron]
proc microns {dbu} {
    expr {$dbu / double($::dbu_per_um)}
}

proc cluster_of {inst} {
    if {[regexp {^(spare_c\d+_r\d+[a-z]?)_[a-z]+(_\d+)?$} [$inst getName] -> cluster]} {
        return $cluster
    }
    return ""
}

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# spare cells by cluster
set clusters [dict create]
set spares {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    lappend spares $inst
    set cluster [cluster_of $inst]
    if {$cluster eq ""} {
        fail naming "[$inst getName] belongs to no cluster spare_cNN_rNN"
        continue
    }
    dict lappend clusters $cluster $inst
}
if {[llength $spares] == 0} {
    puts "spares: FAIL none, no cell named spare_* in $::env(MEASURE_DB)"
    exit 1
}

# contents and centres
set centres {}
set by_master [dict create]
puts "clusters: [dict size $clusters] with [llength $spares] spare cells, centres in um"
puts [format "%-16s %10s %10s %5s %6s" cluster "x um" "y um" rows cells]
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    set found [dict create]
    set rows [dict create]
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        dict incr found $master
        dict incr by_master $master
        set box [$inst getBBox]
        dict set rows [$box yMin] 1
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set differences {}
    foreach master [lsort -unique [concat [dict keys $found] [dict keys $wanted]]] {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        set need [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
        if {$have != $need} {
            lappend differences "$have $master for $need"
        }
    }
    if {[llength $differences] > 0} {
        fail contents "$cluster has [llength $cells] cells, [join $differences {, }]"
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    lappend centres [list $cx $cy $cluster]
    puts [format "%-16s %10.2f %10.2f %5d %6d" $cluster [microns $cx] [microns $cy] \
        [dict size $rows] [llength $cells]]
}
puts "masters: [join [lmap {master count} [lsort -stride 2 -index 0 $by_master] {list $count [regsub $flavor $master {}]}] {, }]"

# nets reached through buffers and inverters
# The nets joined to a net through the design's buffers and inverters, both ways, so that a
# spare pin behind a buffer of a scan or clock net is still seen on that net.
set groups [dict create]
proc buffered_group {start} {
    if {[dict exists $::groups [$start getName]]} {
        return [dict get $::groups [$start getName]]
    }
    set pending [list $start]
    set seen [dict create]
    while {[llength $pending] > 0 && [dict size $seen] < 500} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_spare $inst] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    dict set ::groups [$start getName] [dict values $seen]
    dict values $seen
}

# Scan pins and ports, and clock nets, pins and gates, that a net reaches; spare pins
# are left out.
proc scan_and_clock {net} {
    set scan {}
    set clock {}
    foreach member [buffered_group $net] {
        if {[$member getSigType] eq "CLOCK"} {
            lappend clock "clock net [$member getName]"
        }
        foreach port [$member getBTerms] {
            if {[regexp {^scan_(in|out|en)} [$port getName]]} {
                lappend scan "port [$port getName]"
            }
            if {[$port getSigType] eq "CLOCK"} {
                lappend clock "clock port [$port getName]"
            }
        }
        foreach iterm [$member getITerms] {
            set inst [$iterm getInst]
            if {[is_spare $inst]} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SI SE}} {
                lappend scan $pin
            }
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend clock "clock pin $pin"
            }
            if {[$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                lappend clock "clock gate $pin"
            }
        }
    }
    list [lsort -unique $scan] [lsort -unique $clock]
}

# pins, placement and do-not-touch
# Inputs on a wrong net are gathered by net, since one fault there moves many pins.
set misplaced [dict create]
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set cluster [cluster_of $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        fail placement "$name is [$inst getPlacementStatus], not FIRM, LOCKED or FIXED"
    }
    if {![$inst isDoNotTouch]} {
        fail touch "$name is not do-not-touch"
    }
    if {[string match SDF* [$master getName]] || [$master findMTerm SI] ne "NULL"} {
        fail scan "$name is a scan flop ([$master getName])"
    }
    set is_tie [regexp {^TIE(HI|LO)} [$master getName]]
    foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
            fail input "$pin is unconnected"
        } elseif {[$iterm isInputSignal]} {
            set drivers [lmap driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver
            }]
            set driver [lindex $drivers 0]
            set level ""
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || $cluster eq "" || [cluster_of [$driver getInst]] ne $cluster
                    || ![regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName] -> level]} {
                set sources [concat [lmap driver $drivers {[$driver getInst] getName}] [lmap port [$net getBTerms] {$port getName}]]
                set fault "on net [$net getName], driven by [expr {[llength $sources] ? [join $sources {, }] : {nothing}}],\
                    not by a tie cell of $cluster"
                dict lappend misplaced $fault $pin
            }
            # A clock or enable tied high would leave the flop or gate open to noise on the tie.
            set clocked [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
                ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] in {ENA SE})}]
            if {$clocked && $level eq "HI"} {
                fail input "$pin is tied high, clocks and enables must be tied low"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads {}
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} {
                    continue
                }
                set own [expr {[is_spare [$load getInst]] && [cluster_of [$load getInst]] eq $cluster && [$load isInputSignal]}]
                if {!$is_tie || !$own} {
                    lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            foreach port [$net getBTerms] {
                lappend loads "port [$port getName]"
            }
            if {[llength $loads] > 0} {
                set kind [expr {$is_tie ? "loads outside $cluster" : "loads"}]
                fail output "$pin drives $kind on net [$net getName], [llength $loads] in all, such as [lindex $loads 0]"
            }
        }
        if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            lassign [scan_and_clock $net] scan clock
            if {[llength $scan] > 0} {
                fail scan "$pin is on net [$net getName], which reaches [join [lrange $scan 0 2] {, }]"
            }
            if {[llength $clock] > 0} {
                fail clock "$pin is on net [$net getName], which reaches [join [lrange $clock 0 2] {, }]"
            }
        }
    }
}

dict for {fault pins} $misplaced {
    set others [expr {[llength $pins] > 1 ? " and [expr {[llength $pins] - 1}] more pins are" : " is"}]
    fail input "[lindex $pins 0]$others $fault"
}

# reach
# Every site that lies wholly clear of the macros with their halos and of the placement
# blockages is measured from its centre. Along a row the distance to the nearest centre is
# min(x + A, B - x) between two neighbouring cluster columns, with A the least dy - cx of the
# clusters to the west and B the least dy + cx of those to the east, so only the ends of
# each stretch and the peak between columns need to be looked at.
set cuts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend cuts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set centres [lsort -real -index 0 $centres]
set columns [lmap centre $centres {lindex $centre 0}]
set count [llength $centres]
set infinity 1e18
set farthest -1.0
set farthest_site {}
set beyond 0
set sites 0
foreach row [$block getRows] {
    set site [$row getSite]
    set width [$site getWidth]
    set height [$site getHeight]
    set pitch [$row getSpacing]
    set box [$row getBBox]
    set y [expr {[$box yMin] + $height / 2.0}]

    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach cut $cuts {
        lassign $cut bx0 by0 bx1 by1
        if {[$box yMin] + $height <= $by0 || [$box yMin] >= $by1} {
            continue
        }
        set remaining {}
        foreach stretch $stretches {
            lassign $stretch x0 x1
            if {$x0 < $bx0} {
                lappend remaining [list $x0 [expr {min($x1, $bx0)}]]
            }
            if {$x1 > $bx1} {
                lappend remaining [list [expr {max($x0, $bx1)}] $x1]
            }
        }
        set stretches $remaining
    }

    set west [list $infinity]
    foreach centre $centres {
        lassign $centre cx cy
        lappend west [expr {min([lindex $west end], abs($y - $cy) - $cx)}]
    }
    set east [list $infinity]
    foreach centre [lreverse $centres] {
        lassign $centre cx cy
        lappend east [expr {min([lindex $east end], abs($y - $cy) + $cx)}]
    }
    set east [lreverse $east]

    set base [expr {[$box xMin] + $width / 2.0}]
    foreach stretch $stretches {
        lassign $stretch x0 x1
        set first [expr {max(0, int(ceil(double($x0 - [$box xMin]) / $pitch)))}]
        set last [expr {min([$row getSiteCount] - 1, int(floor(double($x1 - $width - [$box xMin]) / $pitch)))}]
        if {$first > $last} {
            continue
        }
        incr sites [expr {$last - $first + 1}]
        for {set index 0} {$index <= $count} {incr index} {
            set low [expr {$index == 0 ? -$infinity : [lindex $columns $index-1]}]
            set high [expr {$index == $count ? $infinity : [lindex $columns $index]}]
            set k0 [expr {max($first, int(ceil(($low - $base) / $pitch)))}]
            set k1 [expr {min($last, int(floor(($high - $base) / $pitch)))}]
            if {$k0 > $k1} {
                continue
            }
            set a [lindex $west $index]
            set b [lindex $east $index]
            set peak [expr {(($b - $a) / 2.0 - $base) / $pitch}]
            set candidates [list $k0 $k1]
            foreach k [list [expr {floor($peak)}] [expr {ceil($peak)}]] {
                if {$k >= $k0 && $k <= $k1} {
                    lappend candidates [expr {int($k)}]
                }
            }
            foreach k $candidates {
                set x [expr {$base + $k * $pitch}]
                set distance [expr {min($x + $a, $b - $x)}]
                if {$distance > $farthest} {
                    set farthest $distance
                    set farthest_site [list $x $y [$row getName]]
                }
            }
            # sites beyond the reach: reach - A < x < B - reach
            set u0 [expr {max($k0, int(floor(($reach - $a - $base) / $pitch)) + 1)}]
            set u1 [expr {min($k1, int(ceil(($b - $reach - $base) / $pitch)) - 1)}]
            if {$u1 >= $u0} {
                incr beyond [expr {$u1 - $u0 + 1}]
            }
        }
    }
}

lassign $farthest_site fx fy frow
set nearest {}
set nearest_distance $infinity
foreach centre $centres {
    lassign $centre cx cy cluster
    set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
    if {$distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
    }
}
set reach_figure [format "farthest site at %s %s um (%s) lies %.2f um from %s, reach %.1f um" \
    [format %.2f [microns $fx]] [format %.2f [microns $fy]] $frow [microns $farthest] $nearest $::env(SPARE_REACH)]
puts "reach: $sites placeable sites, $reach_figure"
if {$beyond > 0} {
    fail reach "$beyond sites lie beyond the reach, the $reach_figure"
}

# share of the placed standard cells
# Fillers, taps (also the endcaps) and decaps are left out.
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![$inst isPlaced] || $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[is_spare $inst]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
    }
}
set share_figure [format "%d of %d placed standard cells (%.1f%%), %.1f of %.1f um2 (%.1f%%)" \
    $spare_cells $cells [expr {100.0 * $spare_cells / max($cells, 1)}] \
    $spare_area $area [expr {100.0 * $spare_area / max($area, 1e-9)}]]
puts "share: $share_figure, fillers, taps, endcaps and decaps left out"

# verdict
set shown 10
foreach item [dict keys $failures] {
    set lines [dict get $failures $item]
    foreach line [lrange $lines 0 $shown-1] {
        puts "spares: FAIL $item $line"
    }
    if {[llength $lines] > $shown} {
        puts "spares: FAIL $item and [expr {[llength $lines] - $shown}] more"
    }
}
if {[dict size $failures] > 0} {
    exit 1
}
puts [format "spares: PASS %d clusters of %d cells, %s, farthest site %.2f um from a centre (reach %.1f um)" \
    [dict size $clusters] [tcl::mathop::+ {*}[dict values $wanted]] $share_figure \
    [microns $farthest] $::env(SPARE_REACH)]
