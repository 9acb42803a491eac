# Lane bands: the modules that each logic band holds, named as the
# architecture names them. Cells outside every module, the input and lane
# registers, belong to the north band with the pins.

set ::lane_band_modules {
    north  {u_edge_finder u_data_encoder u_strobe_queue u_strobe_ram}
    middle {u_matcher u_data_queue u_data_ram0 u_data_ram1}
    south  {u_data_ram2}
}

proc lane_band_of {name {outside north}} {
    dict for {band modules} $::lane_band_modules {
        foreach module $modules {
            if {[string first "$module/" $name] == 0} {
                return $band
            }
        }
    }
    return $outside
}

# The south band holds the port registers of the south macro: the cells on
# nets that reach that macro and no other one.
proc lane_south_cells {block} {
    set macro NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [lane_band_of [$inst getName] free] eq "south"} {
            set macro $inst
        }
    }
    set cells {}
    if {$macro eq "NULL"} {
        return $cells
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others [lmap other [$net getITerms] {$other getInst}]
        set shared 0
        foreach inst $others {
            if {$inst ne $macro && [[$inst getMaster] isBlock]} {
                set shared 1
            }
        }
        if {$shared} continue
        foreach inst $others {
            if {$inst ne $macro} {
                dict set cells [$inst getName] 1
            }
        }
    }
    return $cells
}
