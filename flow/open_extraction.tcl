# Routed parasitics by OpenROAD's extractor

foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Give each cut layer the kit's via resistance, which the technology LEF
# lacks, from the platform's setRC.tcl (kohm there, ohm here)
set rc [open $::env(EXTRACT_PLATFORM)/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
