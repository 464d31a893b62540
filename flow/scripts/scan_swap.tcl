set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS FOR SCAN FLOPS
# DFFHQNxN becomes SDFHxN with the same clock, data and output. The scan
# input stays open until scan_stitch.tcl orders the chains after placement.
# The dont_touch mark from floorplan_size.tcl comes off every register here,
# since global_connect skips marked cells.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  $inst setDoNotTouch 0
  set twin_name [regsub {^DFFHQNx([0-9])_} [$master getName] {SDFHx\1_}]
  if { $twin_name eq [$master getName] } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }

  swap_for_scan $inst $twin_name $scan_enable
  incr swapped
}

# Clock gates are sequential in the library and need no twin.
set unswapped [lsearch -all -inline -not -regexp $kept {\(ICG}]
if { [llength $unswapped] > 0 } {
  error "Scan swap: [llength $unswapped] sequential cells have no scan twin: [lrange $unswapped 0 9]"
}
puts "Scan swap: $swapped flops swapped for scan flops, SE on [$scan_enable getName]"
