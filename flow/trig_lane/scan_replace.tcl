# Scan flops in place of every flop, ahead of the power grid

set flops_before [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]]
scan_replace
set flops_after [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_df*"]]
set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]]
puts "scan_replace: $flops_before flops before, $flops_after left, $scan_flops scan flops"
if {$flops_after != 0} {
    utl::error FLW 921 "$flops_after flops have no scan equivalent"
}
