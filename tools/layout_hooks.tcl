# Placer hooks

# Aim timing, repairs and reports at sign-off, which reads crosstalk on long
# wires. The slice's port delays are fixed budgets, not shares of the period.
proc after_constraints {} {
    set_signoff_aim -ports 0
}
