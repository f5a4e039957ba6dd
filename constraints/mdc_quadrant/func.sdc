# mdc_quadrant functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold test mode off in functional use
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable off in functional use
set_case_analysis 0 [get_ports scan_en]
hold_mbist_flags 0

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
