# CLOCK BRANCHES
if { [info exists ::env(CLOCK_BRANCH_REACH)] } {
  source [file join [file dirname [info script]] clock_branch_split.tcl]
}

# SRAM CLOCKS
source [file join [file dirname [info script]] sram_clock_taps.tcl]

# PORT REGISTER LEAVES
source [file join [file dirname [info script]] port_clock_leaves.tcl]

# SCAN CHAINS BY LEAF
source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR
source [file join [file dirname [info script]] post_cts_repair.tcl]
