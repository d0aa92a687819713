# Procedures for the repair on a routed database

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
  }
  read_scaled_extraction $prefix
}

# The slow and fast copies of an extraction that read_extracted wrote.
proc read_scaled_extraction {prefix} {
  foreach corner {slow fast} {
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

# Legalize only the cells that are new or have another master than in placed (from
# placed_masters): the others are locked for the detailed placer and released after it.
proc place_changed_cells {placed} {
  set held {}
  dict for {name master} $placed {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Instance names and masters of every placed cell, to hold the unchanged ones in place.
proc placed_masters {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $placed
}

# Slew and capacitance misses on the extracted wiring, as {pin ...} names from the timer's
# violator report. Every line of the report must be understood.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line in {"max slew" "max capacitance"} || [regexp {^-+$} $line]
        || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [string match "\[WARNING STA-1010\]*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      fail "electrical report: unparsed line '$line'"
    }
    lappend pins $pin
  }
  return $pins
}

# The driving iterm of a net, or NULL where a port drives it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer beside a net's driver: the driver moves to a new net that feeds the buffer, and the
# buffer drives the old net, so that the timer reads the buffer against the old net's
# extracted wire.
proc buffer_driver {net driver name master_name x y} {
  set inst [add_clock_cell $name $master_name $x $y]
  set in [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $in setSigType [$net getSigType]
  $driver disconnect
  $driver connect $in
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $net
  return $inst
}

# repair_design times the nets it changes by wire load, so it misses what only the extraction
# shows: a macro data pin at the end of a wire that goes round the macro, or a flop driving a
# long wire. Each violating net's driver, if a buffer, takes the next larger size (8, then 16);
# any other driver gets a buffer beside it (buffer_driver). Either way the net keeps its
# extracted wire and is checked again in the next pass. Clock nets are left to the tree.
# Returns the nets changed.
proc repair_extracted_electrical {passes} {
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set changed {}
  set count 0
  for {set pass 0} {$pass <= $passes} {incr pass} {
    set nets [dict create]
    foreach name [electrical_violators] {
      set pin [get_pins -quiet $name]
      set port [get_ports -quiet $name]
      if {[llength $pin] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
      } elseif {[llength $port] == 1} {
        set net [[sta::sta_to_db_port $port] getNet]
      } else {
        fail "electrical report: $name is no pin or port"
      }
      if {[$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] $net
    }
    puts "electrical pass $pass: [dict size $nets] nets"
    if {![dict size $nets] || $pass == $passes} break
    dict for {name net} $nets {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        puts "electrical: $name is driven by a port and left as it is"
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $sizes $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
      } else {
        lassign [iterm_xy $driver] x y
        buffer_driver $net $driver electrical_$count sg13g2_buf_8 [to_um $x] [to_um $y]
        incr count
      }
      lappend changed $name
    }
  }
  return [lsort -unique $changed]
}

# Take the wiring off each named net that has any, so that the incremental global route and
# the detailed router connect it again. Returns how many lost their wiring.
proc unroute_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "unroute: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Signal nets whose stored wire holds an extended point (a wire end pulled past a pin's
# centre, at macro pins and ports). A router that reads a saved database back takes some of
# these as non-orthogonal segments and stops (DRT-1010, runs/route-03.rst), so before the
# first route of a session on a saved database they are routed again from their guides.
proc extended_wire_nets {} {
  set decoder [odb::dbWireDecoder]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# The router's rule check over the whole die, written to file. Markers whose sources name two
# or more nets are spacing between nets, which sign-off counts; of those, every net that is no
# clock net is returned to be routed again (a clock net keeps its wire, the tree being timed
# as routed). Markers on one net alone (notches at pins, which the router's own report leaves
# out) are only counted. Every line of the report must be understood.
proc spacing_markers {file} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $file -marker_name eco_check
  set channel [open $file]
  set text [read $channel]
  close $channel
  set between 0
  set single 0
  set nets {}
  set types 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type:} $line]} {
      incr types
    } elseif {[regexp {^bbox = \([-0-9., ]+\) - \([-0-9., ]+\) on Layer \S+$} $line]} {
      continue
    } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach source [split [string trim $sources]] {
        if {$source eq ""} continue
        if {![regexp {^(net|inst|iterm|bterm|obs|blockage|pin|term):(.*)$} $source -> kind name]} {
          fail "rule check: unparsed source '$source' in $file"
        }
        if {$kind eq "net"} {
          lappend names $name
        }
      }
      set names [lsort -unique $names]
      if {[llength $names] < 2} {
        incr single
        continue
      }
      incr between
      foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
          fail "rule check: marker names no net '$name'"
        }
        set name [$net getName]
        if {[$net getSigType] ne "CLOCK"} {
          lappend nets $name
        }
      }
    } else {
      fail "rule check: unparsed line '$line' in $file"
    }
  }
  if {$types != $between + $single} {
    fail "rule check: $types markers in $file, $between between nets and $single on one"
  }
  return [dict create between $between single $single nets [lsort -unique $nets]]
}
