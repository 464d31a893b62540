read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The asap7 rules hold one process corner, so every corner's SPEF is this
# one extraction, written under each corner's name. On a database without
# routed wires write_spef writes nothing and still returns, so each file is
# checked.
foreach spef $::env(HANDOFF_SPEFS) {
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no SPEF written to $spef, [file tail $::env(HANDOFF_ODB)] has nothing to extract"
  }
}
