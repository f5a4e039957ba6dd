# mdc_quadrant MBIST mode

set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold test mode off while the SRAMs test themselves
set_case_analysis 0 [get_ports test_mode]
# Hold the scan enable off while the SRAMs test themselves
set_case_analysis 0 [get_ports scan_en]
hold_mbist_flags 1

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
