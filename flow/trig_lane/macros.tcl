# SRAM bands: each macro faces the logic band that drives its pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Macros by band. The pins of the SRAM lie on its south edge in R0, so MX
# turns them north. The strobe queue has its own address and sits with the
# edge finder that feeds it, so the strobe macro faces the north band. The
# data queue drives one address into three macros and sits with the matcher,
# which two of them face; the third faces the south band, which holds its
# port registers.
set roles {
    u_strobe_ram north  MX
    u_data_ram0  middle R0
    u_data_ram1  middle MX
    u_data_ram2  south  MX
}

source [file join [file dirname [info script]] bands.tcl]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set placed {}
set orient_of {}
foreach {name band orient} $roles {
    dict set orient_of $name $orient
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*$name*"]
    if {[llength $found] != 1} {
        utl::error FLW 901 "macro $name: [llength $found] instances match"
    }
    dict set placed $name [$block findInst [lindex $found 0]]
}
if {[llength $macros] != [dict size $placed]} {
    utl::error FLW 902 "[llength $macros] macros in the lane, [dict size $placed] placed by role"
}

set macro_master [[dict get $placed u_strobe_ram] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_x [expr {round(($width - $macro_width) / 2.0 / 0.005) * 0.005}]

# Keep-outs: the pin side leaves room for the pins' escape, the back side
# only separates the two stacked macros.
set pin_halo 7.56
set back_halo 1.89
set single_slot [snap_up [expr {$pin_halo + $macro_height + $back_halo}] $row_height]
set double_slot [snap_up [expr {2 * ($pin_halo + $macro_height) + $back_halo}] $row_height]

set south_cells [lane_south_cells $block]

proc band_of {name south_cells} {
    if {[dict exists $south_cells $name]} {
        return south
    }
    return [lane_band_of $name]
}

# Band heights in proportion to the cell area that each band holds
set area {north 0.0 middle 0.0 south 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set band [band_of [$inst getName] $south_cells]
    dict set area $band [expr {[dict get $area $band] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set band_total [expr {$core_top - $core_bottom - 2 * $single_slot - $double_slot}]
set south_band [snap_up [expr {max(10 * $row_height, 2.0 * [dict get $area south] / $width)}] $row_height]
set middle_band [snap_up [expr {[dict get $area middle] / ([dict get $area north] + [dict get $area middle]) * ($band_total - $south_band)}] $row_height]
set north_band [expr {$band_total - $south_band - $middle_band}]
if {$north_band < 20 * $row_height} {
    utl::error FLW 903 "north band of $north_band um leaves no room"
}

# Slots from south to north, a band above each
set y $core_bottom
set slot_south [list $y [expr {$y + $single_slot}]]
set y [expr {$y + $single_slot + $south_band}]
set slot_middle [list $y [expr {$y + $single_slot}]]
set y [expr {$y + $single_slot + $middle_band}]
set slot_pair [list $y [expr {$y + $double_slot}]]

proc place_at {name x y} {
    upvar placed placed orient_of orient_of
    set inst [dict get $placed $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $orient_of $name] -exact
    $inst setPlacementStatus FIRM
}

place_at u_data_ram2 $macro_x [expr {[lindex $slot_south 1] - $pin_halo - $macro_height}]
place_at u_data_ram1 $macro_x [expr {[lindex $slot_middle 1] - $pin_halo - $macro_height}]
place_at u_data_ram0 $macro_x [expr {[lindex $slot_pair 0] + $pin_halo}]
place_at u_strobe_ram $macro_x [expr {[lindex $slot_pair 1] - $pin_halo - $macro_height}]

# No rows and no cells in a macro slot, so its side channels keep every
# Metal2 and Metal4 track for the nets that cross the macro row.
foreach slot [list $slot_south $slot_middle $slot_pair] {
    lassign $slot bottom top
    foreach row [$block getRows] {
        set row_bottom [expr {[[$row getBBox] yMin] / double($dbu)}]
        if {$row_bottom >= $bottom - 1e-3 && $row_bottom < $top - 1e-3} {
            odb::dbRow_destroy $row
        }
    }
    odb::dbBlockage_create $block [$die xMin] [expr {round($bottom * $dbu)}] \
        [$die xMax] [expr {round($top * $dbu)}]
}

foreach {name slot} [list south $slot_south middle $slot_middle pair $slot_pair] {
    puts [format "macro slot %s %.2f to %.2f um" $name {*}$slot]
}
puts [format "bands north %.2f middle %.2f south %.2f um, cell area north %.0f middle %.0f south %.0f um2, side channels %.2f um" \
    $north_band $middle_band $south_band [dict get $area north] [dict get $area middle] \
    [dict get $area south] $macro_x]
