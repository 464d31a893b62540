# ECO HOOK
# Dead logic removal, in floorplan_size.tcl and in the floorplan step, takes
# out logic without loads. The rebuilt disable bits that the RTL keeps for
# the disable-bit ECO have none, so their nets are held, and with them the
# rebuild gates that drive them.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if { [string match $::env(ECO_KEPT_NETS) [$net getName]] } {
    $net setDoNotTouch 1
    incr kept
  }
}
if { $kept != $::env(ECO_KEPT_NET_COUNT) } {
  utl::error FLW 302 "ECO hook: $kept nets match $::env(ECO_KEPT_NETS), expected $::env(ECO_KEPT_NET_COUNT)."
}
utl::info FLW 303 "ECO hook: $kept rebuilt disable-bit nets held through dead logic removal."

source [file join [file dirname [info script]] floorplan_size.tcl]
