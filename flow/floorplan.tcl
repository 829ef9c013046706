# Floorplan

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design ltm
source [file join [file dirname [info script]] read_constraints.tcl]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the macros by slice and role
set slice_macros {}
set store_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    set name [$inst getName]
    if {[regexp {g_slice\\?\[([0-9]+)\\?\]\.u_slice\.u_sram_([ab])\.} $name -> slice role]} {
        dict set slice_macros $slice $role $inst
    } elseif {[regexp {u_sram_s([0-9])\.} $name -> store]} {
        dict set store_macros $store $inst
    } else {
        error "macro $name is neither a slice macro nor a line store"
    }
}
set slices [lsort -integer [dict keys $slice_macros]]
set levels [llength $slices]
puts [format "Floorplan: %d slices, %.0f um2 of cells, %.0f um2 of macros" $levels $cell_area $macro_area]

# Size the core from the synthesized area
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(CORE_ASPECT) / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
puts [format "Floorplan: core %.3f x %.3f um" $core_width $core_height]

# Check that the slice row and both macro rows fit
set slice_master [[dict get $slice_macros [lindex $slices 0] a] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set store_master [[dict get $store_macros 0] getMaster]
set store_width [expr {double([$store_master getWidth]) / $dbu}]
set store_height [expr {double([$store_master getHeight]) / $dbu}]
set channel $::env(SLICE_CHANNEL)
set slice_pitch [expr {2 * $slice_width + $channel}]
set row_width [expr {$levels * $slice_pitch}]
if {$row_width > $core_width - 2 * $channel} {
    error [format "slice row of %.1f um does not fit a core %.1f um wide" $row_width $core_width]
}
if {$slice_height + $store_height + 2 * $::env(MACRO_HALO) > $core_height} {
    error [format "macro rows of %.1f um overlap in a core %.1f um high" [expr {$slice_height + $store_height}] $core_height]
}

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Place the slice row along the north edge
# Each A is mirrored so that its pins face those of B across the channel, and the backs of neighbouring pairs abut.
set row_left [expr {$core_left + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set north [expr {$core_top - $slice_height}]
foreach slice $slices {
    set x [expr {$row_left + $slice * $slice_pitch}]
    place_macro -macro_name [[dict get $slice_macros $slice a] getName] -location [list $x $north] -orientation MY
    place_macro -macro_name [[dict get $slice_macros $slice b] getName] \
        -location [list [expr {$x + $slice_width + $channel}] $north] -orientation R0
}

# Place the line stores on the south edge
# S0 and S1 face each other across a channel at the west end, S2 turns its pins east, and S3 sits at the centre.
set south $core_bottom
place_macro -macro_name [[dict get $store_macros 0] getName] -location [list $core_left $south] -orientation MY
set x [expr {$core_left + $store_width + $channel}]
place_macro -macro_name [[dict get $store_macros 1] getName] -location [list $x $south] -orientation R0
set x [expr {$x + $store_width}]
place_macro -macro_name [[dict get $store_macros 2] getName] -location [list $x $south] -orientation MY
set x [expr {$core_left + round(($core_width - $store_width) / 2 / $site_width) * $site_width}]
place_macro -macro_name [[dict get $store_macros 3] getName] -location [list $x $south] -orientation R0

# Pull back into the core each macro that place_macro snapped past its edge
# place_macro rounds a macro to the nearest spot that puts its pins on tracks, which can be one track outside the core.
# The macro moves by whole track pitches of its pin layer, so its pins stay on tracks.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set layer ""
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND} && [llength [$term getMPins]]} {
            set layer [[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer]
            break
        }
    }
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box yMax] > [$core yMax]} {
        set y [expr {$y - int(ceil(double([$box yMax] - [$core yMax]) / $pitch)) * $pitch}]
    } elseif {[$box yMin] < [$core yMin]} {
        set y [expr {$y + int(ceil(double([$core yMin] - [$box yMin]) / $pitch)) * $pitch}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Cut the rows around the macros and insert taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Put the rows and taps on a two-site grid
# The late kit release withdraws the one-site filler, so every gap in a row must be an even number of sites.
# Each row drops a site if its count is odd, each tap moves to an even offset, and later stages keep cells on even sites.
proc move_tap {tap x y} {
    set status [$tap getPlacementStatus]
    $tap setPlacementStatus PLACED
    $tap setLocation $x $y
    $tap setPlacementStatus $status
}
set site_step [expr {round($site_width * $dbu)}]
set core_right_dbu [$core xMax]
set taps_by_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        dict lappend taps_by_y [lindex [$inst getLocation] 1] $inst
    }
}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set count [$row getSiteCount]
    set end [expr {$x + $count * $site_step}]
    set taps {}
    if {[dict exists $taps_by_y $y]} {
        foreach tap [dict get $taps_by_y $y] {
            set tap_x [lindex [$tap getLocation] 0]
            if {$tap_x >= $x && $tap_x < $end} {
                lappend taps $tap
            }
        }
    }
    if {$count % 2} {
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set direction [$row getDirection]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        incr count -1
        if {$end == $core_right_dbu} {
            incr x $site_step
            foreach tap $taps {
                lassign [$tap getLocation] tap_x tap_y
                if {$tap_x < $x} {
                    move_tap $tap $x $tap_y
                }
            }
        } else {
            set end [expr {$end - $site_step}]
            foreach tap $taps {
                lassign [$tap getLocation] tap_x tap_y
                set tap_width [[$tap getMaster] getWidth]
                if {$tap_x + $tap_width > $end} {
                    move_tap $tap [expr {$end - $tap_width}] $tap_y
                }
            }
        }
        odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
    }
    foreach tap $taps {
        lassign [$tap getLocation] tap_x tap_y
        if {(($tap_x - $x) / $site_step) % 2} {
            move_tap $tap [expr {$tap_x - $site_step}] $tap_y
        }
    }
}

# Place scan_in[i] and scan_out[i] at the height of chain i, whose flops form the i-th band from the south
set chains $::env(SCAN_CHAINS)
set die_width [expr {$core_width + 2 * $margin}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_bottom + ($chain + 0.5) * $core_height / $chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $::env(PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $::env(PIN_LAYER) -location [list $die_width $y] -force_to_die_boundary
}

# Put the output stream east and the input stream, clocks, reset and test controls west
set west {}
set east {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match scan_* $name] && [string match {*\[*} $name]} continue
    if {[string match m_axis_* $name]} {
        lappend east $name
    } else {
        lappend west $name
    }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $::env(PIN_LAYER) -ver_layers M5 -exclude top:* -exclude bottom:*

# Save
write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
puts [format "Floorplan: utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
