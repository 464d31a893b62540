set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_procs.tcl]
set scan_enable [[$block findBTerm scan_en] getNet]

# SAVE CONSTRAINTS
# Destroying a flop takes it out of every path exception that names it, such
# as the clock crossing limits. The constraints are written out here and read
# again into a cleared timer after the swap, when the same names exist again.
set constraints $::env(OBJECTS_DIR)/top_scan_swap.sdc
write_sdc -no_timestamp $constraints

# SWAP FLOPS FOR SCAN FLOPS
# DFFHQNxN becomes SDFHxN with the same clock, data and output, and the scan
# input stays open until top_scan_stitch.tcl orders the chains. Every flop
# of an lpm_sync instance (u_*_sync in the flat names) stays a plain flop,
# because a synchronizer is kept off the chains.
set swapped 0
set synchronizers 0
set first_stages 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {(^|[./])u_[^./]*_sync[./]} $name] } {
    incr synchronizers
    if { [regexp {\.stage\\?\[0\\?\]} $name] } {
      incr first_stages
    }
    continue
  }
  set twin_name [regsub {^DFFHQNx([0-9])_} [$master getName] {SDFHx\1_}]
  if { $twin_name eq [$master getName] } {
    lappend kept "$name ([$master getName])"
    continue
  }

  swap_for_scan $inst $twin_name $scan_enable
  incr swapped
}

# RESTORE CONSTRAINTS
sta::clear_sta
read_sdc $constraints
set restored $::env(OBJECTS_DIR)/top_scan_swap_restored.sdc
write_sdc -no_timestamp $restored
set saved_file [open $constraints]
set restored_file [open $restored]
set same [expr {[read $saved_file] eq [read $restored_file]}]
close $saved_file
close $restored_file
if { !$same } {
  error "Top scan swap: the constraints read again differ from $constraints (see $restored)"
}

# CHECKS
# Clock gates are sequential in the library and need no twin. A netlist
# without synchronizer flops means their names changed, and they would then
# have been swapped onto the chains.
set unswapped [lsearch -all -inline -not -regexp $kept {\(ICG}]
if { [llength $unswapped] > 0 } {
  error "Top scan swap: [llength $unswapped] sequential cells have no scan twin: [lrange $unswapped 0 9]"
}
if { $synchronizers == 0 || $first_stages == 0 } {
  error "Top scan swap: no synchronizer flops found by the name u_*_sync"
}
puts "Top scan swap: $swapped flops swapped for scan flops, SE on [$scan_enable getName]"
puts "Top scan swap: $synchronizers synchronizer flops kept as plain flops ($first_stages first stages)"
puts "Top scan swap: [llength $kept] clock gates left as they are"
