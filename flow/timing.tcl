# Setup timing of a placed level in one mode

source flow/common.tcl
set mode $::env(FLOW_MODE)

read_libraries
read_db $build/detail_place.odb
read_sdc constraints/$design/$mode.sdc
source $platform/setRC.tcl
report_setup timing_$mode
