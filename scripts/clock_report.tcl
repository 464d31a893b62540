proc fail { message } {
  global failures
  puts "  FAIL $message"
  lappend failures $message
}

proc ps { value } {
  return [format %.1f $value]
}

proc mean { values } {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

# Latency of the rising clock at a pin, midway between early and late
# arrival, so that the derates cancel.
proc latency { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6 } {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc sta_pin { iterm } {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cell_kind { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  set cell [get_lib_cells -quiet -of_objects [sta::find_instance [$inst getName]]]
  if { $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) } {
    return buffer
  }
  return other
}

# CLOCK TREE PINS
# Walks from a clock port through buffers, inverters and clock gates, and
# stops at register and macro clock pins. Returns {pin kind} pairs.
proc tree_pins { net } {
  global visited
  set found {}
  if { [dict exists $visited [$net getName]] } {
    return $found
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    if { $pin eq "NULL" || $pin eq "" } {
      continue
    }
    set kind [cell_kind $inst]
    if { $kind eq "macro" } {
      lappend found [list $pin macro]
    } elseif { [get_property $pin is_register_clock] } {
      lappend found [list $pin register]
    } elseif { $kind in {buffer gate} } {
      if { $kind eq "gate" && ![get_property $pin is_clock] } {
        continue
      }
      lappend found [list $pin $kind]
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found [list [sta_pin $output] $kind]
          lappend found {*}[tree_pins [$output getNet]]
        }
      }
    } else {
      lappend found [list $pin other]
    }
  }
  return $found
}

# HOLD BUFFER COUNT IN THE REPAIR LOGS
proc logged_hold_buffers { directory } {
  set total 0
  foreach log [lsort [glob -nocomplain -directory $directory *.log]] {
    set handle [open $log]
    foreach count [regexp -all -inline {Inserted ([0-9]+) hold buffers} [read $handle]] {
      if { [string is integer $count] } {
        incr total $count
      }
    }
    close $handle
  }
  return $total
}

# Records set_max_transition -clock_path limits as the constraints set them.
proc record_transition { command operation } {
  global transition_limits
  set words [lrange $command 1 end]
  if { [lsearch -exact $words -clock_path] >= 0 } {
    set value [lsearch -inline -regexp $words {^[0-9.]+$}]
    lappend transition_limits [list $value [lindex $words end]]
  }
}

# MAIN
set failures {}
set transition_limits {}
if { [catch {
  set level $::env(LEVEL)
  set corner $::env(CLOCK_CORNER)
  set mode $::env(CLOCK_MODE)
  set odb_file $::env(CLOCK_ODB)
  set sdc_file $::env(CLOCK_SDC)
  set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  set log_directory [expr {[info exists ::env(CLOCK_LOGS)] ? $::env(CLOCK_LOGS) : ""}]
  set lead_low 20.0
  set lead_high 35.0
  set lead_required 0.0

  # LIBRARIES
  set tags {slow SS fast FF}
  if { ![dict exists $tags $corner] } {
    error "unknown CLOCK_CORNER $corner"
  }
  set tag [dict get $tags $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  set thresholds [expr {$level eq "dalmatian_lpm" ? {L R} : {L R SL}}]
  foreach vt $thresholds {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  set abstract_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "ABSTRACT_DIR unset"}]
  set macro_libraries [dict create \
    lpm_group [list $lib_dir/fakeram7_64x256.lib] \
    lpm_root [list $lib_dir/fakeram_256x128.lib] \
    dalmatian_lpm [list $abstract_dir/lpm_root_$corner.lib $abstract_dir/lpm_group_$corner.lib]]
  if { ![dict exists $macro_libraries $level] } {
    error "unknown LEVEL $level"
  }
  lappend libraries {*}[dict get $macro_libraries $level]
  foreach file [list $odb_file $sdc_file {*}$libraries {*}[expr {$spef_file ne "" ? [list $spef_file] : {}}]] {
    if { ![file exists $file] } {
      error "missing input $file"
    }
  }
  if { $log_directory ne "" && ![file isdirectory $log_directory] } {
    error "missing log folder $log_directory"
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  set block [ord::get_db_block]

  # PARASITICS
  if { $spef_file ne "" } {
    read_spef $spef_file
    set parasitics "extracted, $spef_file"
  } else {
    # Same estimate as the flow at the clock tree: platform wire RC, clock wires on M5
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF"
  }

  # CONSTRAINTS
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  trace add execution set_max_transition enter record_transition
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  # OpenSTA passes no rising edge through a clock gate whose test enable is
  # held at 1, so in shift mode the registers behind the gates would have no
  # clock. The tree is the same in both modes, so the shift session takes the
  # case analysis off the test controls and keeps the shift clock periods.
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports {scan_en test_mode}]
    puts "  shift mode: case analysis on scan_en and test_mode taken off, so that the clock passes the clock gates"
  }
  puts "Clock report: $level, corner $corner ($tag libraries), mode $mode"
  puts "  database $odb_file"
  puts "  parasitics $parasitics"
  puts "  latencies of the rising edge, midway between early and late arrival"

  # INSERTION DELAY AND SKEW
  set latencies [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set values {}
    set missing 0
    foreach pin [all_registers -clock $name -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set value [latency $pin]
      if { $value eq "" } {
        incr missing
        continue
      }
      lappend values $value
      dict set latencies [get_full_name $pin] $value
    }
    if { [llength $values] == 0 } {
      fail "clock $name reaches no register with a propagated arrival"
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts "Clock $name: [llength $values] register clock pins, insertion delay min [ps $low] mean [ps [mean $values]] max [ps $high] ps, skew [ps [expr {$high - $low}]] ps"
    if { $missing > 0 } {
      fail "$missing register clock pins of $name have no propagated arrival"
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1

  # CLOCK TREE SLEW
  set visited [dict create]
  set tree {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
        fail "clock source [get_full_name $source] is not a connected port"
        continue
      }
      foreach item [tree_pins [$bterm getNet]] {
        lappend tree [list {*}$item [get_name $clock]]
      }
    }
  }
  set worst_slew 0.0
  set worst_pin ""
  set by_kind [dict create]
  set slews {}
  foreach item $tree {
    lassign $item pin kind clock
    set slew [get_property $pin slew_max]
    lappend slews [list $pin $kind $slew $clock]
    dict lappend by_kind $kind $slew
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin "[get_full_name $pin] ($kind)"
    }
  }
  if { [info exists ::env(CLOCK_SLEW_FILE)] } {
    set handle [open $::env(CLOCK_SLEW_FILE) w]
    puts $handle "# slew_ps kind clock pin"
    foreach item [lsort -real -decreasing -index 2 $slews] {
      lassign $item pin kind slew clock
      puts $handle "[ps $slew] $kind $clock [get_full_name $pin]"
    }
    close $handle
  }
  set labels {buffer "buffers and inverters" gate "clock gates" register "register clock pins" macro "macro clock pins" other "other loads"}
  puts "Clock tree: [llength $tree] pins, worst slew [ps $worst_slew] ps at $worst_pin"
  foreach kind {buffer gate register macro other} {
    if { [dict exists $by_kind $kind] } {
      set values [dict get $by_kind $kind]
      puts "  [dict get $labels $kind]: [llength $values] pins, slew mean [ps [mean $values]] worst [ps [tcl::mathfunc::max {*}$values]] ps"
    }
  }
  if { [llength $tree] == 0 } {
    fail "no clock tree pins found"
  } elseif { ![dict exists $by_kind buffer] } {
    fail "no buffers or inverters on the clock nets, so the database has no clock tree"
  }
  if { [dict exists $by_kind other] } {
    puts "  note: [llength [dict get $by_kind other]] clock pins are loads other than registers, macros, buffers and clock gates"
  }

  # CLOCK TRANSITION LIMIT
  if { [llength $transition_limits] == 0 } {
    puts "Clock transition limit: none set in the constraints (no set_max_transition -clock_path), worst [ps $worst_slew] ps"
  } else {
    foreach limit $transition_limits {
      lassign $limit value target
      set clocks {}
      foreach object $target {
        if { ![catch { get_name $object } name] && [get_clocks -quiet $name] ne "" } {
          lappend clocks $name
        }
      }
      # A limit on the design rather than on clocks holds for every clock
      if { [llength $clocks] == 0 } {
        set clocks [lmap clock [all_clocks] { get_name $clock }]
      }
      set over 0
      foreach item $slews {
        lassign $item pin kind slew clock
        if { $clock in $clocks && $slew > $value } {
          incr over
          if { $over <= 5 } {
            fail "slew [ps $slew] ps at [get_full_name $pin] is over the clock transition limit of $value ps"
          }
        }
      }
      puts "Clock transition limit: $value ps on clocks $clocks, $over clock tree pins over it, worst [ps $worst_slew] ps"
      if { $over > 5 } {
        fail "$over clock tree pins in all are over the clock transition limit of $value ps"
      }
    }
  }

  # MACRO CLOCK LEAD
  # Lead of each SRAM clock pin over the mean latency of the registers that
  # drive its address and enables, judged at the fast corner. A macro fails
  # when any of those registers is clocked before it, and the tree's aim of
  # 20 to 35 ps on the mean is reported.
  set leads {}
  set earliest_leads {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match fakeram* [$master getName]] } {
      continue
    }
    set name [$inst getName]
    set clock_pin [sta::find_pin $name/clk]
    set macro_latency [expr {$clock_pin eq "NULL" ? "" : [latency $clock_pin]}]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend inputs [sta_pin $iterm]
      }
    }
    set drivers [dict create]
    if { [llength $inputs] } {
      foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set key [get_full_name $start]
        if { [dict exists $latencies $key] } {
          dict set drivers $key [dict get $latencies $key]
        }
      }
    }
    set register_latencies [dict values $drivers]
    if { $macro_latency eq "" || [llength $register_latencies] == 0 } {
      fail "[string map {\\ {}} $name]: no clock arrival at its clock pin or no driving registers found"
      continue
    }
    set lead [expr {[mean $register_latencies] - $macro_latency}]
    set earliest [expr {[tcl::mathfunc::min {*}$register_latencies] - $macro_latency}]
    lappend leads $lead
    lappend earliest_leads $earliest
    set judged ""
    if { $corner eq "fast" } {
      if { $earliest < $lead_required } {
        set judged ", under $lead_required ps"
      } elseif { $lead < $lead_low || $lead > $lead_high } {
        set judged ", outside the aim"
      } else {
        set judged ", within the aim"
      }
    }
    puts "  [string map {\\ {}} $name]: clock [ps $macro_latency] ps, [llength $register_latencies] driving registers at mean [ps [mean $register_latencies]] ps, lead [ps $lead] ps, earliest register [ps $earliest] ps$judged"
  }
  if { [llength $leads] } {
    set lagging 0
    set outside 0
    foreach lead $leads earliest $earliest_leads {
      if { $earliest < $lead_required } {
        incr lagging
      } elseif { $lead < $lead_low || $lead > $lead_high } {
        incr outside
      }
    }
    set range "[ps [tcl::mathfunc::min {*}$leads]] to [ps [tcl::mathfunc::max {*}$leads]] ps"
    append range " (earliest register [ps [tcl::mathfunc::min {*}$earliest_leads]] ps)"
    if { $corner eq "fast" } {
      set verdict [expr {$lagging ? "FAIL" : "PASS"}]
      puts "Macro clock lead: $range over [llength $leads] macros: $verdict, $lagging under $lead_required ps, $outside more outside the aim of $lead_low to $lead_high ps"
      if { $lagging } {
        fail "$lagging macro clock pins lag a register that drives them (lead under $lead_required ps)"
      }
    } else {
      puts "Macro clock lead: $range over [llength $leads] macros (judged at the fast corner only)"
    }
  } elseif { $level ne "dalmatian_lpm" } {
    fail "no SRAM macros found"
  }

  # HOLD BUFFERS
  set named 0
  foreach inst [$block getInsts] {
    if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
      incr named
    }
  }
  if { $log_directory ne "" } {
    puts "Hold buffers: $named instances named hold*, [logged_hold_buffers $log_directory] inserted by the flow's repair logs"
  } else {
    puts "Hold buffers: $named instances named hold*"
  }
} message] } {
  puts "clock_report: FAIL, $message"
  exit 1
}

if { [llength $failures] > 0 } {
  puts "clock_report: FAIL, [llength $failures] findings"
  exit 1
}
puts "clock_report: PASS"
