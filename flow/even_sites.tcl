# Two-site placement grid

# Pad every odd-width cell by one site on its right, so that each cell with its padding is an even number of sites wide
proc pad_odd_cells {{sites 1}} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set odd {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            if {([$master getWidth] / $site_width) % 2} {
                lappend odd [$master getName]
            }
        }
    }
    set_placement_padding -masters $odd -right $sites

    # Pad the taps too, since the legalizer keeps no padding of a movable cell against a fixed one
    set_placement_padding -masters $::env(TAP_CELL) -left $sites -right $sites
}

# List for each cell the cells of its family and threshold whose width differs by an odd number of sites
# Wider ones come first, then narrower ones, each by the least change. Barred and withdrawn cells are left out, and so are
# changes of more than three sites, which would move the drive too far.
proc parity_partners {} {
    if {[info exists ::parity_partners]} {
        return $::parity_partners
    }
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set withdrawn [split [string trim [read [open $::env(WITHDRAWN_LIST)]]] "\n"]
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master getType] ne "CORE" || ![regexp {^([A-Z0-9]+?)x[0-9p]+f?(_.*)$} $name -> family flavour]} continue
            if {$name in $withdrawn} continue
            set barred 0
            foreach pattern $::env(BARRED_CELLS) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                dict lappend families $family$flavour [list $name [expr {[$master getWidth] / $site}]]
            }
        }
    }
    set ::parity_partners {}
    dict for {family members} $families {
        foreach member $members {
            lassign $member name width
            set wider {}
            set narrower {}
            foreach other $members {
                set delta [expr {[lindex $other 1] - $width}]
                if {$delta % 2 == 0 || abs($delta) > 3} continue
                if {$delta > 0} {
                    lappend wider [list [lindex $other 0] $delta]
                } else {
                    lappend narrower [list [lindex $other 0] $delta]
                }
            }
            dict set ::parity_partners $name [concat [lsort -integer -index 1 $wider] [lsort -integer -decreasing -index 1 $narrower]]
        }
    }
    return $::parity_partners
}

# Swap one cell of a stretch for a partner of the other width parity, within the free sites, and return the change
# Clock cells and cells under dont_touch keep their size, and flops are taken last.
proc swap_parity {loose free} {
    set partners [parity_partners]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set others {}
    set flops {}
    foreach cell $loose {
        set inst [lindex $cell 2]
        set name [[$inst getMaster] getName]
        if {![dict exists $partners $name] || [$inst isDoNotTouch]} continue
        set clocked 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} continue
        if {[string match SDFH* $name]} {
            lappend flops $cell
        } else {
            lappend others $cell
        }
    }
    foreach pass {wider narrower} {
        foreach cell [concat $others $flops] {
            set inst [lindex $cell 2]
            foreach partner [dict get $partners [[$inst getMaster] getName]] {
                lassign $partner name delta
                if {($pass eq "wider") != ($delta > 0) || $delta * $site > $free} continue
                $inst swapMaster [[ord::get_db] findMaster $name]
                return [list $inst $delta]
            }
        }
    }
    return {}
}

# Place the cells of each stretch between fixed cells so that every gap is an even number of sites, and return the
# cells that found no room there. A stretch that holds an odd number of odd-width cells gets one cell resized.
proc place_on_even_sites {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set step [expr {2 * $site}]

    set rows_by_y {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend rows_by_y $y [list $x [expr {$x + [$row getSiteCount] * $site}]]
    }
    set cells_by_y {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        dict lappend cells_by_y $y [list $x [$master getWidth] $inst [expr {[$inst getPlacementStatus] ne "PLACED"}]]
    }

    set moved 0
    set widened 0
    set homeless {}
    dict for {y cells} $cells_by_y {
        if {![dict exists $rows_by_y $y]} {
            error "cells at y = $y lie in no row"
        }
        set carried {}
        foreach segment [lsort -integer -index 0 [dict get $rows_by_y $y]] {
            lassign $segment start end

            # Cut the row at its fixed cells into stretches
            set stretches {}
            set low $start
            set loose {}
            foreach cell [lsort -integer -index 0 $cells] {
                lassign $cell x width inst fixed
                if {$x < $start || $x >= $end} continue
                if {!$fixed} {
                    lappend loose $cell
                    continue
                }
                if {($x - $start) % $step || $width % $step} {
                    error "fixed cell [$inst getName] is off the two-site grid"
                }
                lappend stretches [list $low $x $loose]
                set low [expr {$x + $width}]
                set loose {}
            }
            lappend stretches [list $low $end $loose]

            foreach stretch $stretches {
                lassign $stretch low high loose
                set loose [concat [lmap cell $carried { lset cell 0 $low }] $loose]
                set carried {}

                # Leave out the smallest cells while the stretch is overfull
                set total [tcl::mathop::+ 0 {*}[lmap cell $loose { lindex $cell 1 }]]
                while {$total > $high - $low} {
                    set smallest [lindex [lsort -integer -index 1 $loose] 0]
                    set loose [lsearch -all -inline -not -exact $loose $smallest]
                    lappend homeless [lindex $smallest 2]
                    set total [expr {$total - [lindex $smallest 1]}]
                }

                # Make the count of odd-width cells even, by swapping one cell for a like one or else by sending one away
                set odd [lmap cell $loose { if {([lindex $cell 1] / $site) % 2} { set cell } else continue }]
                if {[llength $odd] % 2} {
                    set swap [swap_parity $loose [expr {$high - $low - $total}]]
                    set done [llength $swap]
                    if {$done} {
                        lassign $swap inst delta
                        set index [lsearch -exact -index 2 $loose $inst]
                        lset loose $index 1 [[$inst getMaster] getWidth]
                        incr total [expr {$delta * $site}]
                        incr widened
                    }

                    # Otherwise hand the smallest odd cell on to the next stretch of the row
                    if {!$done} {
                        set smallest [lindex [lsort -integer -index 1 $odd] 0]
                        set loose [lsearch -all -inline -not -exact $loose $smallest]
                        lappend carried $smallest
                    }
                }

                # Pack left to right with even gaps, then pull back from the right end
                set plan {}
                set free $low
                foreach cell $loose {
                    lassign $cell x width inst
                    set gap [expr {max(0, $x - $free)}]
                    set new [expr {$free + $step * round(double($gap) / $step)}]
                    lappend plan [list $new $width $inst $x]
                    set free [expr {$new + $width}]
                }
                set limit $high
                for {set index [expr {[llength $plan] - 1}]} {$index >= 0} {incr index -1} {
                    lassign [lindex $plan $index] new width
                    if {$new + $width > $limit} {
                        set new [expr {$limit - $width}]
                    } elseif {(($limit - $new - $width) / $site) % 2} {
                        incr new $site
                    }
                    lset plan $index 0 $new
                    set limit $new
                }
                # Compare with the cell's present place, since swapMaster shifts a flipped cell by its change of width
                foreach entry $plan {
                    lassign $entry new width inst
                    if {$new < $low} {
                        error "stretch at y = $y from $low has no room for [$inst getName]"
                    }
                    if {$new != [lindex [$inst getLocation] 0]} {
                        $inst setLocation $new $y
                        incr moved
                    }
                }
            }
        }
        foreach cell $carried {
            lappend homeless [lindex $cell 2]
        }
    }
    puts "Even gaps: $moved cells moved, $widened resized for an even stretch, [llength $homeless] without room in their stretch"
    return $homeless
}

# Legalize with padding and put every cell on an even site, moving cells out of overfull rows
proc legalize_on_even_sites {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    detailed_placement
    for {set round 1} {$round <= 10} {incr round} {
        set homeless [place_on_even_sites]
        if {![llength $homeless]} {
            return
        }
        # Offset each one by some rows and some sites, so that the legalizer must place it again in another stretch
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        foreach inst $homeless {
            lassign [$inst getLocation] x y
            puts "Even gaps: round $round, [$inst getName] ([[$inst getMaster] getName]) at $x $y has no room"
            set direction [expr {$round % 2 ? 1 : -1}]
            set y [expr {$y + $direction * (2 * $round) * $row_height}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
            set x [expr {$x + $direction * (8 * $round) * $site_width + 1}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
            $inst setLocation $x $y
        }
        detailed_placement
    }
    error "cells still without room on the two-site grid after ten rounds"
}
