# Routed parasitics as sign-off extracts them

# Extract the routes with OpenROAD's extractor, from a DEF of the stage's
# design, and hand them to the timer. The router's own extraction timed the
# long core_clk nets of the top's tree up to 19 ps early at FF, so the routed
# ECO passed network inputs at +10 ps of hold that sign-off found 6.9 ps
# short.
proc read_open_parasitics {} {
    global build stage platform route
    write_def $build/$stage.def
    set ::env(EXTRACT_LEFS) $::env(FLOW_LEFS)
    set ::env(EXTRACT_DEF) $build/$stage.def
    set ::env(EXTRACT_PLATFORM) $platform
    set ::env(EXTRACT_RULES) $platform/$route(extraction_rules)
    set ::env(EXTRACT_SPEF) $build/$stage.spef
    exec openroad -no_splash -no_init -threads 1 -exit flow/open_extraction.tcl \
        > $build/${stage}_extraction.log 2>@1
    read_spef -name routed $build/$stage.spef
}
