# The end of a repair round on a routed database: new and resized cells legalized around the
# rest, every signal net routed again on its guides, antennas repaired, the round written out.

# Extraction for a repair with a margin: every signal net is routed again after the repair, and
# from one round to the next a net's capacitance moved by 10% and more, a path's slack by up
# to 0.3 ns. The slow corner's copy scales the capacitance by margin on top of the corner's
# 1.12, so that slew, capacitance and setup are repaired with room for that change; the fast
# corner's copy stays at 0.88. The nominal extraction is written as it is.
proc read_extracted_margin {prefix margin} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} [list slow [format %.4f [expr {1.12 * $margin}]] fast 0.88] {
    set in [open $prefix.spef]
    set data [read $in]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $data "*C_UNIT $scale PF" data] != 1} {
      fail "$prefix.spef has no single '*C_UNIT 1 PF' line to scale"
    }
    set out [open ${prefix}_$corner.spef w]
    puts -nonewline $out $data
    close $out
    read_spef -corner $corner ${prefix}_$corner.spef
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

# placed: placed_masters before the edits; before: net_signatures before the edits.
proc finish_eco_round {stage placed before} {
  global flow_dir report_dir
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  # Only new and resized cells move.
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
  puts "nets to route again: [unroute_changed_nets $before]"
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

  filler_placement $fillers
  global_connect
  check_placement -verbose
  puts "signal nets routed again: [unroute_signal_nets]"
  write_db $flow_dir/${stage}_placed.odb
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

  # antennas on the rerouted nets, at most three diode rounds
  set round 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas_$round.txt] && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    incr round
  }
  global_connect
  check_placement -verbose
  check_supplies
  report_route_drc $report_dir/${stage}_drc.rpt
  write_db $flow_dir/$stage.odb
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
