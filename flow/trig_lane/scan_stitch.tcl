# Macro pins back from their stand-ins, then scan chains stitched by location

lane_standins_out

set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
execute_dft_plan
