# ROUTE REPAIR
source [file join [file dirname [info script]] route_repair.tcl]

set block [ord::get_db_block]

# ECO ROOM
# The room's blockage strips kept placement and repair out of the
# entry-match region. Filler cells take them now, because each strip cut the
# rows into pieces whose n-wells reached no tap (run S4: 266 at LVS). The
# ECO removes the fillers again.
if { [info exists ::env(ECO_ROOM_STRIPS)] } {
  set strips 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr strips
  }
  utl::info FLW 340 "ECO room: $strips blockage strips released for fill."
}

# NET NAMES
# Sign-off reads the final netlist with Yosys, which stops on a net that
# has an instance's name.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 341 "Net names: $renamed nets named like an instance renamed."
