set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_procs.tcl]

# TREE SHAPE
# The test controls reach the flops of the whole strip and the partitions'
# pins above it. Placement gave scan_en a chain of buffers with 41 to 56
# loads each, and test_mode two BUFx3 that each reach two partitions 140 um
# apart (615 ps at u_root, run S1). Each control gets a trunk along the
# middle of the strip instead, a buffer every 60 um east and west of the
# port, and each trunk buffer drives leaf buffers of at most 24 loads in its
# own 60 um of the strip.
set ::trunk_pitch [expr {int(60.0 * $::dbu)}]
set ::leaf_loads 24
set ::trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set ::leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# STRIP
# The rows below the partitions
set ::core [$::block getCoreArea]
set ::strip_top [$::core yMax]
foreach inst [$::block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set ::strip_top [expr {min($::strip_top, [[$inst getBBox] yMin])}]
  }
}
set ::strip_bottom [$::core yMin]
set ::strip_middle [expr {($::strip_bottom + $::strip_top) / 2}]
set ::row_height [$::leaf_master getHeight]

proc place_buffer { master name x y } {
  global block core strip_bottom strip_top row_height
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, $strip_bottom), $strip_top - $row_height)}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc build_control_tree { port } {
  global block trunk_pitch leaf_loads trunk_master leaf_master strip_middle

  # ROOT, BEHIND THE PORT BUFFER
  set root_net [[$block findBTerm $port] getNet]
  foreach iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
      set port_buffer [$iterm getInst]
      set root_net [[pin_of $port_buffer 0] getNet]
    }
  }
  if { ![info exists port_buffer] } {
    error "Top scan tree: $port has no port buffer"
  }
  lassign [$port_buffer getLocation] root_x root_y

  # LOADS, THROUGH THE BUFFERS THAT PLACEMENT ADDED
  set loads {}
  set old_buffers {}
  set nets [list $root_net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend old_buffers $inst
        lappend nets [[pin_of $inst 0] getNet]
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
  }
  foreach buffer $old_buffers {
    set net [[pin_of $buffer 0] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # LOADS BY TRUNK SEGMENT
  set segments {}
  foreach load $loads {
    set segment [expr {int(round(double([lindex $load 1] - $root_x) / $trunk_pitch))}]
    dict lappend segments $segment $load
  }
  set west [tcl::mathfunc::min 0 {*}[dict keys $segments]]
  set east [tcl::mathfunc::max 0 {*}[dict keys $segments]]

  # TRUNK
  # Segment 0 sits at the port, and each further one is driven by its
  # neighbour nearer the port.
  set order 0
  for { set segment 1 } { $segment <= $east } { incr segment } {
    lappend order $segment
  }
  for { set segment -1 } { $segment >= $west } { incr segment -1 } {
    lappend order $segment
  }
  set trunk_net {}
  foreach segment $order {
    set side [expr {$segment < 0 ? "w[expr {-$segment}]" : "e$segment"}]
    set buffer [place_buffer $trunk_master "${port}_trunk_$side" \
      [expr {$root_x + $segment * $trunk_pitch}] $strip_middle]
    if { $segment == 0 } {
      [pin_of $buffer 1] connect $root_net
    } else {
      [pin_of $buffer 1] connect [dict get $trunk_net [expr {$segment > 0 ? $segment - 1 : $segment + 1}]]
    }
    set net [odb::dbNet_create $block "${port}_trunk_${side}_net"]
    [pin_of $buffer 0] connect $net
    dict set trunk_net $segment $net
  }

  # LEAVES
  set leaf_count 0
  dict for { segment members } $segments {
    set members [lsort -integer -index 1 $members]
    for { set first 0 } { $first < [llength $members] } { incr first $leaf_loads } {
      set group [lrange $members $first [expr {$first + $leaf_loads - 1}]]
      set x 0
      set y 0
      foreach load $group {
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set name "${port}_leaf_$leaf_count"
      set buffer [place_buffer $leaf_master $name [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      [pin_of $buffer 1] connect [dict get $trunk_net $segment]
      set net [odb::dbNet_create $block ${name}_net]
      [pin_of $buffer 0] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      incr leaf_count
    }
  }
  puts [format "Top scan tree: %s, %d loads, %d placement buffers removed, %d trunk and %d leaf buffers" \
    $port [llength $loads] [llength $old_buffers] [dict size $trunk_net] $leaf_count]
}

build_control_tree scan_en
build_control_tree test_mode

# SUPPLY CONNECTIONS
global_connect
