# Mean clock arrival, for the hand-off constraints

# Each level's ports.sdc counts its port budgets from the mean clock arrival
# at the level's registers. The flow and sign-off take it from the sign-off
# command's own sdc.tcl, which a user of the hand-off does not have, so the
# hand-off copies of ports.sdc source this file in its place. It uses only
# OpenSTA's public commands.

# Give "-clock CLOCK -reference_pin PIN" for the register whose arrival of
# the clock's rising edge lies nearest the clock's mean arrival, so that a
# port delay counts from that mean at the corner being timed. The mean takes
# each register at its active edge, midway between early and late arrival,
# and leaves out SRAMs, hardened blocks and clock gates, which are no sinks of
# the clock tree. An ideal clock gives "-clock CLOCK" alone. Read the
# parasitics before the constraints, and one corner in a session.
proc at_mean_arrival {clock} {
    set clock [get_clocks $clock]
    set name [get_property $clock name]
    if {![get_property $clock is_propagated]} { return [list -clock $name] }
    # Find the arrivals, which the properties below read and a session
    # that has not timed yet lacks
    worst_slack -max
    set source [lindex [get_property $clock sources] 0]
    set times [dict create rise [get_property $source arrival_max_rise] fall [get_property $source arrival_max_fall]]
    set latencies {}
    set candidates {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $name -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
                continue
            }
            # Each transition at the clock pin, midway between early and
            # late. One that no edge reaches has none (early INF, late -INF).
            set at {}
            foreach transition {rise fall} {
                set early [get_property $pin arrival_min_$transition]
                set late [get_property $pin arrival_max_$transition]
                if {$early <= $late} { dict set at $transition [expr {($early + $late) / 2.0}] }
            }
            # The clock's rise reaches the pin as a rise and its fall as a
            # fall, unless the path inverts the clock, when the pin's rise
            # comes later in the period than its fall
            set inverted [expr {[dict size $at] == 2 && [dict get $at rise] > [dict get $at fall]}]
            set transition [expr {($edge eq "rise") != $inverted ? "rise" : "fall"}]
            if {![dict exists $at $transition]} continue
            lappend latencies [expr {[dict get $at $transition] - [dict get $times $edge]}]
            if {!$inverted && [dict exists $at rise]} {
                lappend candidates [list [get_full_name $pin] [expr {[dict get $at rise] - [dict get $times rise]}] $pin]
            }
        }
    }
    if {![llength $candidates]} { return [list -clock $name] }
    set total 0.0
    foreach latency $latencies { set total [expr {$total + $latency}] }
    set mean [expr {$total / [llength $latencies]}]

    # The register whose pin sees the rise nearest the mean, the first by
    # name of any that lie equally near
    set nearest {}
    foreach candidate [lsort -index 0 $candidates] {
        lassign $candidate label latency pin
        set off [expr {abs($latency - $mean)}]
        if {$nearest eq "" || $off < $nearest} {
            set nearest $off
            set reference $pin
        }
    }
    return [list -clock $name -reference_pin $reference]
}
