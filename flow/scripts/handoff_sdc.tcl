foreach library $::env([string toupper $::env(HANDOFF_CORNER)]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# MODE CONSTRAINTS
# The port budgets count from the mean register arrival on the built tree,
# as in sign-off, so the reference pins are chosen on the extracted clocks.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)

# write_sdc gives its values in the Liberty's units without naming them, so
# the units go on the first line.
set sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $sdc
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts $file [format "set_units -time %ss -capacitance %sF" [sta::unit_scale_abbreviation time] [sta::unit_scale_abbreviation capacitance]]
puts -nonewline $file $text
close $file
puts "Constraints of [[ord::get_db_block] getName], mode $::env(HANDOFF_MODE), corner $::env(HANDOFF_CORNER): [llength [all_clocks]] clocks"
