# Lane outline: fixed width, height from the starting utilization

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Cell area as it will be after scan replacement and without the ABC buffers,
# which the floorplan step removes.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    set twin [$db findMaster "sg13g2_s[string range $name 7 end]"]
    if {[string match sg13g2_df* $name] && $twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set width $::env(LANE_WIDTH)
set row_height 3.78

# The core stands off the die by one site and one row, so that no rail
# reaches the lane's edge and becomes a pin there. Rows stay on the die's
# row grid.
set inset_x 0.48
set inset_y $row_height
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
if {[info exists ::env(LANE_HEIGHT)] && $::env(LANE_HEIGHT) ne ""} {
    set height $::env(LANE_HEIGHT)
} else {
    set core_width [expr {$width - 2 * $inset_x}]
    set rows [expr {int(ceil(($cell_area + $macro_area) / ($utilization * $core_width * $row_height)))}]
    set height [format %.2f [expr {$rows * $row_height + 2 * $inset_y}]]
}
set core_top [format %.2f [expr {$height - $inset_y}]]
set core_right [format %.2f [expr {$width - $inset_x}]]

puts [format "lane outline %.2f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $inset_x) * ($core_top - $inset_y))}]]

set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$inset_x $inset_y $core_right $core_top"
set ::env(LANE_CELL_AREA) $cell_area
