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

# True when a wire has a segment that is neither horizontal nor vertical, as a wire does whose
# end no longer meets a pin that moved. The detailed router refuses such wires (DRT-1010).
proc skewed_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
        return 1
      }
      set last $point
    }
  }
  return 0
}

proc unroute_skewed_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![skewed_wire $wire]} continue
    lappend names [$net getName]
    odb::dbWire_destroy $wire
  }
  puts "nets with skewed wiring routed again: [llength $names] [lrange $names 0 9]"
  return [llength $names]
}
