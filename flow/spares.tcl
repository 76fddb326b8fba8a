# Spare cell clusters

proc spare_center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Flip-flops of the level with their centres, spares left out
proc spare_registers {register_pattern} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || ![regexp $register_pattern [[$inst getMaster] getName]]} {
            continue
        }
        lassign [spare_center $inst] x y
        lappend registers [list $inst $x $y]
    }
    if {[llength $registers] == 0} {
        error "spares: no registers match $register_pattern"
    }
    return $registers
}

# Standard-cell area, fillers and tap cells left out
proc spare_standard_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {$area + [spare_cell_area $inst]}]
    }
    return $area
}

# Choose cluster seeds among the registers, greedily, until every register lies within
# the radius of one; then add the seed farthest from all others until the area share is met
proc spare_seeds {registers radius step cluster_area area share} {
    set count [llength $registers]
    set candidates {}
    for {set index 0} {$index < $count} {incr index $step} {
        lappend candidates $index
    }
    foreach index $candidates {
        lassign [lindex $registers $index] inst cx cy
        set covers($index) {}
        for {set other 0} {$other < $count} {incr other} {
            lassign [lindex $registers $other] - x y
            if {abs($x - $cx) + abs($y - $cy) <= $radius} {
                lappend covers($index) $other
            }
        }
    }
    for {set other 0} {$other < $count} {incr other} {
        set open($other) 1
    }

    set seeds {}
    while {[array size open] > 0} {
        set best -1
        set best_count 0
        foreach index $candidates {
            set hits 0
            foreach other $covers($index) {
                if {[info exists open($other)]} {
                    incr hits
                }
            }
            if {$hits > $best_count} {
                set best $index
                set best_count $hits
            }
        }

        # Seed a register that no candidate reaches on itself
        if {$best < 0} {
            set best [lindex [lsort -integer [array names open]] 0]
            lassign [lindex $registers $best] inst cx cy
            set covers($best) {}
            for {set other 0} {$other < $count} {incr other} {
                lassign [lindex $registers $other] - x y
                if {abs($x - $cx) + abs($y - $cy) <= $radius} {
                    lappend covers($best) $other
                }
            }
        }
        lappend seeds $best
        foreach other $covers($best) {
            unset -nocomplain open($other)
        }
    }
    set covered [llength $seeds]

    # Spread further clusters until the share is met
    while {[llength $seeds] * $cluster_area < $share / 100.0 * ($area + [llength $seeds] * $cluster_area)} {
        set best -1
        set best_distance -1
        foreach index $candidates {
            lassign [lindex $registers $index] - cx cy
            set nearest Inf
            foreach seed $seeds {
                lassign [lindex $registers $seed] - x y
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $best_distance} {
                set best $index
                set best_distance $nearest
            }
        }
        lappend seeds $best
    }
    puts [format "spares: %d clusters reach every register within %.1f um, %d more for the area share" \
        $covered $radius [expr {[llength $seeds] - $covered}]]
    return [lmap seed $seeds {lindex $registers $seed}]
}

# Rows with their obstacles: fixed cells and macros with their halos
proc spare_rows {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set obstacles [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        set index 0
        foreach row $rows {
            lassign $row row_y0 row_y1
            if {$row_y0 < $y1 && $row_y1 > $y0} {
                dict lappend obstacles $index [list $x0 $x1]
            }
            incr index
        }
    }
    return [list $rows $obstacles]
}

proc spare_fits {x0 x1 y0 y1 intervals boxes inside} {
    foreach interval $intervals {
        lassign $interval left right
        if {$x0 < $right && $x1 > $left} {
            return 0
        }
    }
    if {$inside} {
        foreach box $boxes {
            lassign $box left bottom right top
            if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
                return 1
            }
        }
        return 0
    }
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            return 0
        }
    }
    return 1
}

# Place one cluster's cells side by side on free sites of the rows nearest the seed. Inside a
# fence the cells must stay in its boxes; outside, they keep out of every fence.
proc spare_place_cluster {cells x_um y_um group span_um} {
    global spare_rows spare_obstacles spare_region_boxes
    set target_x [ord::microns_to_dbu $x_um]
    set target_y [ord::microns_to_dbu $y_um]
    set span [ord::microns_to_dbu $span_um]

    set nearest 0
    set distance Inf
    set index 0
    foreach row $spare_rows {
        lassign $row y0 y1
        set here [expr {abs(($y0 + $y1) / 2 - $target_y)}]
        if {$here < $distance} {
            set distance $here
            set nearest $index
        }
        incr index
    }
    set order [list $nearest]
    for {set step 1} {$step < 40} {incr step} {
        lappend order [expr {$nearest + $step}] [expr {$nearest - $step}]
    }

    if {$group eq "NULL"} {
        set boxes $spare_region_boxes(all)
        set inside 0
    } else {
        set boxes $spare_region_boxes([$group getName])
        set inside 1
    }

    set left_cells $cells
    foreach index $order {
        if {[llength $left_cells] == 0} {
            break
        }
        if {$index < 0 || $index >= [llength $spare_rows]} {
            continue
        }
        lassign [lindex $spare_rows $index] y0 y1 row_x0 row_x1 orient site_width
        set intervals [expr {[dict exists $spare_obstacles $index] ? [dict get $spare_obstacles $index] : {}}]
        set x [expr {$row_x0 + (($target_x - $span / 2 - $row_x0) / $site_width) * $site_width}]
        set x [expr {max($x, $row_x0)}]
        set x_end [expr {min($row_x1, $target_x + $span / 2)}]
        set waiting {}
        foreach inst $left_cells {
            set width [[$inst getMaster] getWidth]
            while {$x + $width <= $x_end && ![spare_fits $x [expr {$x + $width}] $y0 $y1 $intervals $boxes $inside]} {
                incr x $site_width
            }
            if {$x + $width > $x_end} {
                lappend waiting $inst
                continue
            }
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            lappend intervals [list $x [expr {$x + $width}]]
            incr x $width
        }
        dict set spare_obstacles $index $intervals
        set left_cells $waiting
    }
    return [llength $left_cells]
}

# Build the clusters: each gate input and flop D, SI and SE on the cluster's tie cell, outputs
# free. A flop's clock goes on the clock net (tree), on the tie (tied) or stays open for the
# clock stage to join to a leaf (leaf). Gates and ties are don't-touch, so that no repair
# resizes, moves or removes them; flops stay free, because the tree builder stops on a
# don't-touch sink.
proc spare_build {seeds mix clock_net clocking prefix_of csv_file generator} {
    if {$clocking ni {tree tied leaf}} {
        error "spares: unknown clocking $clocking"
    }
    global spare_rows spare_obstacles spare_region_boxes
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [spare_rows] spare_rows spare_obstacles
    set spare_region_boxes(all) {}
    foreach region [$block getRegions] {
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set spare_region_boxes([$region getName]) $boxes
        lappend spare_region_boxes(all) {*}$boxes
    }
    foreach group [$block getGroups] {
        set spare_region_boxes([$group getName]) $spare_region_boxes([[$group getRegion] getName])
    }

    set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
    set csv [open $csv_file w]
    puts $csv "# Spare cells placed by $generator"
    puts $csv "instance,cell,role,cluster,x,y,orient,tie"
    set cluster 0
    foreach seed $seeds {
        lassign $seed register x y
        set group [$register getGroup]
        puts [format "Spare cluster %d at %.1f %.1f um beside %s in %s" $cluster $x $y [$register getName] \
            [expr {$group eq "NULL" ? "no fence" : [$group getName]}]]
        set prefix [format "%sc%02d_" [$prefix_of $register] $cluster]
        set cells {}
        set tie ""
        foreach {kind master_name count role} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                set name "$prefix${kind}_$index"
                set inst [odb::dbInst_create $block $master $name]
                if {$group ne "NULL"} {
                    $group addInst $inst
                }
                lappend cells $inst
                dict set roles $name $role
                if {$role eq "tie"} {
                    set tie $inst
                }
            }
        }
        if {$tie eq ""} {
            error "spares: the mix has no tie cell"
        }
        set tie_net [odb::dbNet_create $block "${prefix}tie_net"]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            }
        }

        foreach inst $cells {
            set role [dict get $roles [$inst getName]]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$role eq "flop" && [$mterm getSigType] eq "CLOCK"} {
                    if {$clocking eq "tree"} {
                        $iterm connect $clock_net
                    } elseif {$clocking eq "tied"} {
                        $iterm connect $tie_net
                    }
                } elseif {$role in {gate flop}} {
                    $iterm connect $tie_net
                }
            }
            if {$role ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1

        # Widen the cluster where its seed stands beside a fence edge or an obstacle
        set placed 0
        foreach span {3.0 6.0 12.0 24.0} {
            set obstacles $spare_obstacles
            if {[spare_place_cluster $cells $x $y $group $span] == 0} {
                set placed 1
                break
            }
            set spare_obstacles $obstacles
        }
        if {!$placed} {
            error "spares: no room for cluster $cluster near $x $y um"
        }
        foreach inst $cells {
            lassign [$inst getLocation] x0 y0
            set role [dict get $roles [$inst getName]]
            puts $csv [format "%s,%s,%s,%d,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] $role \
                $cluster [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [dict get $def_orients [$inst getOrient]] \
                [expr {$role in {gate flop} ? [$tie getName] : ""}]]
        }
        incr cluster
    }
    close $csv
    return $cluster
}

# Report the farthest register from its nearest whole cluster, centre to centre
proc spare_reach {registers csv_file} {
    set block [ord::get_db_block]
    set source [open $csv_file]
    set cluster_cells [dict create]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string match #* $line] || [string match instance,* $line]} {
            continue
        }
        lassign [split $line ,] name - - cluster
        dict lappend cluster_cells $cluster [spare_center [$block findInst $name]]
    }
    close $source
    set worst 0.0
    set worst_name ""
    foreach register $registers {
        lassign $register inst x y
        set best Inf
        dict for {cluster centres} $cluster_cells {
            set far 0.0
            foreach centre $centres {
                lassign $centre cx cy
                set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
            }
            set best [expr {min($best, $far)}]
        }
        if {$best > $worst} {
            set worst $best
            set worst_name [$inst getName]
        }
    }
    return [list $worst $worst_name]
}

# Join each spare flop's open clock pin to the nearest ungated leaf: a net of the tree, reached
# from the clock net through buffers alone, that clocks registers. Distance counts to the
# nearest register clock pin or driver on the net.
proc spare_join_leaves {clock_net register_pattern} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list $clock_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set points {}
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[$pin isInputSignal] && [regexp {^BUFx} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
                        dict set seen [$out getName] 1
                        lappend next $out
                    }
                } elseif {[$pin isInputSignal] && ![string match spare_* [$inst getName]] \
                    && [regexp $register_pattern $master]} {
                    lappend points [spare_center $inst]
                }
            }
            if {[llength $points] > 0} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lappend points [spare_center [$driver getInst]]
                }
                lappend leaves [list $net $points]
            }
        }
        set nets $next
    }
    if {[llength $leaves] == 0} {
        error "spares: no ungated leaf on [$clock_net getName]"
    }

    set joined 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin ""
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq "" || [$clock_pin getNet] ne "NULL"} {
            error "spares: [$inst getName] has no open clock pin to join"
        }
        lassign [spare_center $inst] x y
        set best ""
        set best_distance Inf
        foreach leaf $leaves {
            lassign $leaf net points
            foreach point $points {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        $clock_pin connect $best
        set farthest [expr {max($farthest, $best_distance)}]
        incr joined
    }
    puts [format "spares: %d spare flops joined to the nearest of %d ungated leaves, farthest %.1f um" \
        $joined [llength $leaves] $farthest]
    return $joined
}
