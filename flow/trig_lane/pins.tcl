# Lane pins on the north edge, west to east in data-flow order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Every pin sits on a multiple of 0.96 um and the width is one too, so a copy
# flipped about the vertical axis puts every pin on the same Metal2 and Metal4
# tracks of the top. Layers alternate so that neighbours are 1.92 um apart
# on one layer.
set pitch 1.92
set group_gap 9.60
set margin 19.20
set groups {
    smp_strobe_i smp_data_i smp_valid_i smp_time_i
    dsc_ cfg_ vio_ scan_ test_mode clk rst_n
}
set group_of {
    smp_ smp dsc_ dsc cfg_ cfg vio_ vio scan_ scan test_mode scan clk clock rst_n clock
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

# Ports by group, bits in ascending order
set ordered {}
set seen {}
foreach prefix $groups {
    set members {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[dict exists $seen $name]} continue
        if {[string first $prefix $name] != 0} continue
        lappend members [list [regsub {\[\d+\]$} $name ""] [bit_index $name] $name]
        dict set seen $name 1
    }
    foreach member [lsort -index 1 -integer [lsort -index 0 $members]] {
        lappend ordered [lindex $member 2]
    }
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $seen [$bterm getName]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 911 "ports outside every pin group: $unplaced"
}

proc group_name {name group_of} {
    dict for {prefix group} $group_of {
        if {[string first $prefix $name] == 0} {
            return $group
        }
    }
}

set gaps 0
set previous ""
foreach name $ordered {
    set group [group_name $name $group_of]
    if {$previous ne "" && $group ne $previous} {
        incr gaps
    }
    set previous $group
}
set span [expr {([llength $ordered] - 1) * $pitch + $gaps * $group_gap}]
if {$span > $width - 2 * $margin} {
    utl::error FLW 912 "pins need $span um of the lane's [expr {$width - 2 * $margin}] um"
}

set x $margin
set previous ""
set index 0
foreach name $ordered {
    set group [group_name $name $group_of]
    if {$previous ne "" && $group ne $previous} {
        set x [expr {$x + $group_gap}]
    }
    set previous $group
    set layer [expr {$index % 2 ? "Metal2" : "Metal4"}]
    place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] $height] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    set x [expr {$x + $pitch}]
    incr index
}

puts [format "%d pins on the north edge from %.2f to %.2f um" [llength $ordered] $margin [expr {$x - $pitch}]]
