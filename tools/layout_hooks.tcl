# Placer hooks

# Aim timing, repairs and reports at sign-off, which reads crosstalk on long
# wires. The slice's port delays are fixed budgets, not shares of the period.
proc after_constraints {} {
    set_signoff_aim -ports 0
}

# Bound the tree's skew, which the tree builder would otherwise spend on
# timing, and aim its leaves at the clock slew limit
proc clock_tree_options {} {
    global clock
    return [list -max_skew $clock(max_skew) -max_slew $clock(max_slew)]
}

# Repair on extracted wires after detailed routing, routing again after each round
proc after_detailed_route {rules} {
    global repair route
    repair_routed_timing \
        -setup_margin $repair(route_setup_margin) \
        -hold_margin $repair(hold_margin) \
        -hold_args [list -max_buffer_percent $repair(hold_buffer_percent) {*}[hold_repair_options]] \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -droute_time_limit $route(time_limit)]
}

# Count opens, dead ends and loops of the routed wires
proc count_wiring_faults {} {
    return [check_wiring]
}

# Read timing without the sign-off aim, as the plain tables give it
proc plain_timing {} {
    set_signoff_aim -off
}

# Pad only the hold ends that miss the margin. Without this the repair also
# pads ends that meet it, until its buffer limit (6,888 at the top).
proc hold_repair_options {} {
    return [list -hold_missed_only]
}
