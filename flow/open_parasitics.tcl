# Routed parasitics as sign-off extracts them

# Write NAME.def (the stage's name unless given) and extract it with
# OpenROAD's extractor into NAME.spef. The router's own extraction timed the
# long core_clk nets of the top's tree up to 19 ps early at FF, so the routed
# ECO passed network inputs at +10 ps of hold that sign-off found 6.9 ps
# short.
proc write_open_parasitics {{name ""}} {
    global build stage platform route
    if {$name eq ""} { set name $stage }
    write_def $build/$name.def
    set ::env(EXTRACT_LEFS) $::env(FLOW_LEFS)
    set ::env(EXTRACT_DEF) $build/$name.def
    set ::env(EXTRACT_PLATFORM) $platform
    set ::env(EXTRACT_RULES) $platform/$route(extraction_rules)
    set ::env(EXTRACT_SPEF) $build/$name.spef
    exec openroad -no_splash -no_init -threads 1 -exit flow/open_extraction.tcl \
        > $build/${name}_extraction.log 2>@1
}

# Extract as above and hand the parasitics to the timer
proc read_open_parasitics {{name ""}} {
    global build stage
    if {$name eq ""} { set name $stage }
    write_open_parasitics $name
    read_spef -name routed $build/$name.spef
}
