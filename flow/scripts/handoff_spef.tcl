read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The asap7 rules hold one process corner, so every corner's SPEF is this
# one extraction, written under each corner's name.
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
}
