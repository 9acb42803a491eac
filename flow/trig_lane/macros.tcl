# SRAMs: u_data_ram0 lies flat along the south edge, and three upright
# columns stand on it, so that all three data macros face one logic band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set row_height 3.78
set site_width 0.48

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# From west to east: a strobe band at the lane's edge, u_strobe_ram with its
# pins facing that band, u_data_ram1 back to back with it, the data band, and
# u_data_ram2 at the east edge. u_data_ram0, flat below them with its pins
# turned north, faces the data band from the south. Nets from the strobe band
# run north beside the columns, so no net has to cross a macro.
set columns {
    u_strobe_ram west
    u_data_ram1  east
    u_data_ram2  west
}
set flat u_data_ram0

# R0 has the pins on the south edge; R90 turns them east and R270 west.
set orient_of {east R90 west R270}

# Keep-outs: the pin side leaves room for the escape of about 340 pins on
# Metal2 and Metal3, the back side only parts the pair and the cell rows.
set pin_halo 7.68
set back_halo 1.92
set pair_gap 3.84

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set placed {}
foreach {name side} [concat $columns [list $flat south]] {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*$name/*"]
    if {[llength $found] != 1} {
        utl::error FLW 901 "macro $name: [llength $found] instances match"
    }
    dict set placed $name [$block findInst [lindex $found 0]]
}
if {[llength $macros] != [dict size $placed]} {
    utl::error FLW 902 "[llength $macros] macros in the lane, [dict size $placed] placed by role"
}

set master [[dict get $placed $flat] getMaster]
set macro_width [expr {[$master getHeight] / double($dbu)}]
set macro_height [expr {[$master getWidth] / double($dbu)}]

# Supply pins of the turned macro run east to west on Metal4, so only the
# TopMetal1 straps of the core grid cross them. VDD! covers one part of the
# macro's width and VDDARRAY! the other, so a column stands where a VDD strap
# crosses each part and a VSS strap crosses VSS!. The grid lays VSS first,
# at the strap offset from the core's west edge, and VDD 9.4 um east of it.
set strap_pitch $::env(LANE_STRAP_PITCH)
set strap_offset $::env(LANE_STRAP_OFFSET)
set strap_width 2.20
set strap_step 9.40

# Spans of each supply pin across the turned macro, from its west edge
proc supply_spans {master side dbu} {
    set height [expr {[$master getHeight] / double($dbu)}]
    set spans {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                set low [expr {[$shape yMin] / double($dbu)}]
                set high [expr {[$shape yMax] / double($dbu)}]
                if {$side eq "east"} {
                    lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
                }
                dict lappend spans [$mterm getName] [list $low $high]
            }
        }
    }
    return $spans
}

proc strap_centers {net left right} {
    global core_left strap_offset strap_pitch strap_step
    set first [expr {$core_left + $strap_offset + ($net eq "VDD" ? $strap_step : 0.0)}]
    set centers {}
    set k [expr {int(floor(($left - $first) / $strap_pitch))}]
    for {} {$first + $k * $strap_pitch <= $right} {incr k} {
        lappend centers [expr {$first + $k * $strap_pitch}]
    }
    return $centers
}

proc supplied {x spans} {
    global strap_width
    dict for {pin ranges} $spans {
        set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
        set hit 0
        foreach range $ranges {
            lassign $range low high
            foreach center [strap_centers $net [expr {$x + $low}] [expr {$x + $high}]] {
                if {$center - $strap_width / 2 >= $x + $low && $center + $strap_width / 2 <= $x + $high} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            return 0
        }
    }
    return 1
}

# Nearest position to the wanted one, on the site grid, in the given direction
proc column_at {wanted direction spans} {
    global site_width core_left
    for {set step 0} {$step < 200} {incr step} {
        set x [expr {$core_left + round(($wanted - $core_left) / $site_width + $direction * $step) * $site_width}]
        if {[supplied $x $spans]} {
            return $x
        }
    }
    utl::error FLW 904 "no column position near $wanted um meets the supply straps"
}

set spans_of {}
foreach side {east west} {
    dict set spans_of $side [supply_spans $master $side $dbu]
}

# The flat macro in a slot of whole rows across the lane, its pins north;
# below the columns a channel of cell rows carries the nets of its pins there
# to the data band.
set flat_slot [snap_up [expr {7.56 + $macro_width + 1.89}] $row_height]
set flat_top [expr {$core_bottom + $flat_slot}]
set flat_inst [dict get $placed $flat]
set flat_x [expr {round(([$die dx] / double($dbu) - $macro_height) / 2.0 / 0.005) * 0.005}]
$flat_inst setOrient MX
$flat_inst setLocation 0 0
set box [$flat_inst getBBox]
$flat_inst setLocation [expr {round($flat_x * $dbu) - [$box xMin]}] \
    [expr {round(($flat_top - 7.56 - $macro_width) * $dbu) - [$box yMin]}]
$flat_inst setPlacementStatus FIRM
set channel [expr {5 * $row_height}]

# The pair east of the strobe band, which is at least LANE_STROBE_BAND wide
# and grows by what the straps ask
set strobe_band $::env(LANE_STROBE_BAND)
set pair_left [expr {$core_left + $strobe_band + $pin_halo}]
set best ""
for {set step 0} {$step <= 80} {incr step} {
    set west_x [expr {$pair_left + $step * $site_width}]
    if {![supplied $west_x [dict get $spans_of west]]} continue
    set east_x [column_at [expr {$west_x + $macro_width + $pair_gap}] 1 [dict get $spans_of east]]
    set cost [expr {2 * ($east_x - $west_x - $macro_width - $pair_gap) + abs($west_x - $pair_left)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $west_x $east_x]
    }
}
if {$best eq ""} {
    utl::error FLW 906 "no position of the pair meets the supply straps"
}
set x_of {}
dict set x_of u_strobe_ram [lindex $best 1]
dict set x_of u_data_ram1 [lindex $best 2]
dict set x_of u_data_ram2 [column_at [expr {$core_right - $macro_width}] -1 [dict get $spans_of west]]

set keepout_bottom [expr {$flat_top + $channel}]
set macro_y [expr {$keepout_bottom + $back_halo}]
set keepout_top [expr {$keepout_bottom + [snap_up [expr {$macro_height + 2 * $back_halo}] $row_height]}]

foreach {name side} $columns {
    set inst [dict get $placed $name]
    set x [dict get $x_of $name]
    # place_macro checks the unturned outline against the core, so the macro
    # goes in through the database, its lower left corner on the spot.
    $inst setOrient [dict get $orient_of $side]
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($macro_y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM

    # The pins must face the band the role names
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found pin_x
        if {$found} {
            set sum [expr {$sum + $pin_x}]
            incr count
        }
    }
    set facing [expr {$sum / $count > $middle ? "east" : "west"}]
    if {$facing ne $side} {
        utl::error FLW 905 "macro $name in [dict get $orient_of $side] faces $facing"
    }
}

# Keep-outs: the column, its pin escape and its back. Rows are cut round them
# so that no cell, rail or rail via lands there.
set keepouts {}
foreach {name side} $columns {
    set x [dict get $x_of $name]
    set left [expr {max([$die xMin] / double($dbu), $x - ($side eq "west" ? $pin_halo : $back_halo))}]
    set right [expr {min([$die xMax] / double($dbu), $x + $macro_width + ($side eq "east" ? $pin_halo : $back_halo))}]
    lappend keepouts [list $left $right]
}

# A strip of rows narrower than a band would get no strap, so a keep-out
# closes any such gap to the die's edge or to the next keep-out.
set min_band 30.0
set keepouts [lsort -real -index 0 $keepouts]
set edges [list [expr {[$die xMin] / double($dbu)}]]
foreach keepout $keepouts {
    lappend edges {*}$keepout
}
lappend edges [expr {[$die xMax] / double($dbu)}]
for {set i 0} {$i < [llength $edges] - 1} {incr i 2} {
    if {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i] < $min_band} {
        if {$i == 0} {
            lset edges 1 [lindex $edges 0]
        } else {
            lset edges $i [lindex $edges [expr {$i + 1}]]
        }
    }
}
set keepouts {}
foreach {left right} [lrange $edges 1 end-1] {
    lappend keepouts [list $left $right]
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($keepout_top * $dbu)}]
}

# The flat macro's slot has no rows at all, and the rows beside the columns
# are cut round their keep-outs
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] [expr {round($flat_top * $dbu)}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < round($flat_top * $dbu) - 1} {
        odb::dbRow_destroy $row
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($keepout_top * $dbu) || [$box yMin] < round($keepout_bottom * $dbu) - 1} continue
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set name [$row getName]
    set start [$box xMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set segment 0
    foreach keepout [concat $keepouts [list [list [expr {$end / double($dbu)}] 0]]] {
        lassign $keepout left right
        set stop [expr {min($end, round($left * $dbu))}]
        set sites [expr {($stop - $start) / round($site_width * $dbu)}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$segment $site $start $y $orient HORIZONTAL $sites \
                [expr {round($site_width * $dbu)}]
            incr segment
        }
        set next [expr {round($right * $dbu)}]
        set offset [expr {$next - [$box xMin]}]
        set step [expr {round($site_width * $dbu)}]
        set start [expr {[$box xMin] + (($offset + $step - 1) / $step) * $step}]
    }
}

foreach {name side} $columns {
    set x [dict get $x_of $name]
    puts [format "macro column %s %s, x %.2f to %.2f um, pins %s" $name [dict get $orient_of $side] \
        $x [expr {$x + $macro_width}] $side]
}
puts [format "macro %s MX, x %.2f, pins north, slot up to %.2f um" $flat $flat_x $flat_top]
puts [format "strobe band %.2f um, data band %.2f um wide, columns from %.2f to %.2f um" \
    [expr {[lindex $keepouts 0 0] - [$die xMin] / double($dbu)}] \
    [expr {[lindex $keepouts 2 0] - [lindex $keepouts 1 1]}] $keepout_bottom $keepout_top]
