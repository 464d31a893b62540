read_db $::env(HANDOFF_ODB)

# The routing obstructions stay out of the DEF, as in the flow's final report,
# so that the GDS is written from the same view as the frozen levels'.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(HANDOFF_DEF)
