# mdc_quadrant scan capture mode

set sdc_mode capture
set sdc_dir [file dirname [info script]]
source $sdc_dir/clocks.sdc

# Hold test mode on, which takes the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Hold the scan enable off, so the flops capture their functional data
set_case_analysis 0 [get_ports scan_en]
# Scan test runs with the TAP in reset, which keeps bist_mode low, and the
# flag synchronizers stay off the chains
hold_mbist_flags 0

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
