# Constraints of one mode, written back with every port delay's reference pin resolved

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# With all three corners loaded, at_mean_arrival takes the register that is
# nearest the mean clock arrival at every corner.
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp $::env(HANDOFF_OUT)
