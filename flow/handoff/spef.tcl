# Parasitics of a final database

read_db $::env(HANDOFF_DB)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)
puts "spef: [file tail $::env(HANDOFF_DB)] extracted with [file tail $::env(HANDOFF_RULES)]"
