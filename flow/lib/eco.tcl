# Procedures for repair rounds on a routed database

# Extract the routed database and read it per corner. The kit's extraction rules have one
# corner, so the slow and fast copies scale every capacitance by 1.12 and 0.88 through the
# SPEF's unit line, the 12% spread of IHP's own corner rules.
proc read_extracted {prefix} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $prefix.spef]
    set out [open ${prefix}_$corner.spef w]
    set replaced 0
    while {[gets $in line] >= 0} {
      if {!$replaced && [string match "\*C_UNIT 1 PF" $line]} {
        set line "*C_UNIT $scale PF"
        set replaced 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$replaced} {
      fail "$prefix.spef has no '*C_UNIT 1 PF' line to scale"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Each signal net's pins and their cells' masters and places, to find after an edit the nets
# whose wiring no longer fits them.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take the wiring off every net that is new or whose pins changed, so that the incremental
# global route and the detailed router connect them again.
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Every signal wire off, guides kept. The router reads some wires of a stored database wrongly
# (a turn into a wire extension comes back as a skewed segment, DRT-1010) and then finds
# hundreds of thousands of false shorts and min-area errors on unchanged nets, so an ECO
# routes every signal net again on its guides.
proc unroute_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}

# Clock pads that the extracted tree no longer needs. The estimate at global route read some
# branches early and padded them, and after extraction those same branches are the latest.
# Taking a pad out lowers every sink below it by the pad's own delay, and a pad goes only when
# all its sinks then stay at or above floor (ns). Chains are read from the top down, so the
# pad that serves the most sinks goes first.
proc pad_delay {inst} {
  global pad_delays
  if {![info exists pad_delays($inst)]} {
    set in [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set out [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set pad_delays($inst) [expr {$out - $in}]
  }
  return $pad_delays($inst)
}

# Loads of a tree net as {iterm output-net earliest latest}: a buffer, inverter or gate with the
# sinks below it, a sink with its own arrival. Kept for the whole session.
proc tree_loads {net} {
  global tree_load_cache
  if {![info exists tree_load_cache($net)]} {
    set loads {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      if {[master_kind [$inst getMaster]] in {gate buffer inverter}} {
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set out [$output getNet]
        set earliest 1e9
        set latest -1e9
        foreach load [tree_loads $out] {
          set earliest [expr {min($earliest, [lindex $load 2])}]
          set latest [expr {max($latest, [lindex $load 3])}]
        }
        lappend loads [list $iterm $out $earliest $latest]
      } else {
        set arrival [clock_arrival $iterm]
        lappend loads [list $iterm NULL $arrival $arrival]
      }
    }
    set tree_load_cache($net) $loads
  }
  return $tree_load_cache($net)
}

proc pads_to_trim {net floor offset} {
  set trimmed {}
  set earliest 1e9
  set latest -1e9
  foreach load [tree_loads $net] {
    lassign $load iterm out early late
    if {$out ne "NULL"} {
      set inst [$iterm getInst]
      set shift $offset
      if {[string match clock_pad_* [$inst getName]]} {
        set delay [pad_delay $inst]
        if {$early - $offset - $delay >= $floor} {
          lappend trimmed $inst
          set shift [expr {$offset + $delay}]
        }
      }
      lassign [pads_to_trim $out $floor $shift] below early late
      lappend trimmed {*}$below
    } else {
      set early [expr {$early - $offset}]
      set late [expr {$late - $offset}]
    }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  return [list $trimmed $earliest $latest]
}

# The floor, in steps of 10 ps, that gives the earliest latest arrival with a spread of at
# most window; the pads that it takes out go.
proc trim_clock_pads {net window} {
  lassign [pads_to_trim $net 1e9 0.0] unused earliest latest
  set best [list {} $earliest $latest]
  for {set floor $latest} {$floor > $earliest - 1.5} {set floor [expr {$floor - 0.01}]} {
    set plan [pads_to_trim $net $floor 0.0]
    lassign $plan trimmed low high
    if {$high - $low <= $window && $high < [lindex $best 2]} {
      set best $plan
    }
  }
  lassign $best trimmed low high
  puts [format "clock pads: %d of them taken out, sinks %.3f to %.3f ns before, %.3f to %.3f ns expected" \
    [llength $trimmed] $earliest $latest $low $high]
  foreach inst $trimmed {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [$out getITerms] {
      if {$iterm eq [$inst findITerm X]} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  return [llength $trimmed]
}

# Clock buffers under sg13g2_buf_16 whose loads see more slew than limit (ns) take the
# largest size. Returns the nets they drive, which are then left alone by the splitting.
proc upsize_slow_clock_drivers {ports limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set nets {}
  foreach net [clock_tree_nets $ports] {
    set driver [clock_driver $net]
    set inst [$driver getInst]
    if {[master_kind [$inst getMaster]] ne "buffer" || [[$inst getMaster] getName] eq $master_name} continue
    set worst 0.0
    foreach iterm [net_loads $net] {
      set load [$iterm getInst]
      if {[string match sg13g2_antenna* [[$load getMaster] getName]]} continue
      set worst [expr {max($worst, [get_property [get_pins [$load getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {$worst <= $limit} continue
    $inst swapMaster $master
    lappend nets $net
  }
  return $nets
}
