# Floorplan and scan check of a placed soissons_dla
#
#   FLOORPLAN_DB=build/flow/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
#
# FLOORPLAN_DEF may replace FLOORPLAN_DB, FLOORPLAN_SETTINGS the flow's settings, and
# FLOORPLAN_STAGE=pre-scan accepts a design whose scan chains are not inserted yet.

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set results {}
proc result {item ok text} {
  lappend ::results [list $item $ok $text]
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc to_um {dbu} { return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# The side (N or S) on which a placed macro has its signal pins.
proc pin_side {inst} {
  set master_height [[$inst getMaster] getHeight]
  set low 0
  set high 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[$mterm getBBox] yMin] < $master_height / 2} { incr low } else { incr high }
  }
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  return [expr {($low > $high) != $mirrored ? "S" : "N"}]
}

proc check_utilization {} {
  global target_utilization utilization_tolerance
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set percent [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  set ok [expr {abs($percent - $target_utilization) <= $utilization_tolerance}]
  result utilization $ok [format "%.1f%% of the core (target %s%% within %s points)" $percent $target_utilization $utilization_tolerance]
}

proc check_keepouts {macros} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [um $macro_halo]
  set problems {}
  foreach inst $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
      lappend problems "[$inst getName] has no $macro_halo um halo"
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        lappend problems "[$inst getName] lies within [$macro getName]'s keep-out"
      }
    }
    if {[llength $problems] > 20} break
  }
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
      if {[$other getName] <= [$inst getName]} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] + 2 * $halo && [$next xMin] < [$box xMax] + 2 * $halo &&
          [$box yMin] < [$next yMax] + 2 * $halo && [$next yMin] < [$box yMax] + 2 * $halo} {
        lappend problems "[$inst getName] and [$other getName] are closer than two halos"
      }
    }
  }
  result keep-outs [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[llength $macros] macros, $macro_halo um halo clear"}]
}

proc check_orientation {macros} {
  global channel_height
  set problems {}
  foreach inst $macros {
    set side [pin_side $inst]
    set box [$inst getBBox]
    set facing ""
    set gap 0
    foreach other $macros {
      if {$other eq $inst} continue
      set next [$other getBBox]
      if {[$next xMax] <= [$box xMin] || [$next xMin] >= [$box xMax]} continue
      set distance [expr {$side eq "S" ? [$box yMin] - [$next yMax] : [$next yMin] - [$box yMax]}]
      if {$distance < 0} continue
      if {$facing eq "" || $distance < $gap} {
        set facing $other
        set gap $distance
      }
    }
    if {$facing eq "" || [to_um $gap] > 1.5 * $channel_height} {
      lappend problems "[$inst getName] has its pins ($side) toward no channel"
    } elseif {[pin_side $facing] eq $side} {
      lappend problems "[$inst getName] and [$facing getName] do not face each other"
    }
  }
  result orientation [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "[llength $macros] macros with pins facing their channel"}]
}

# Which edge of the die a pin lies on, and on which layer.
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edges {}
      if {[$box xMin] <= [$die xMin]} { lappend edges W }
      if {[$box xMax] >= [$die xMax]} { lappend edges E }
      if {[$box yMin] <= [$die yMin]} { lappend edges S }
      if {[$box yMax] >= [$die yMax]} { lappend edges N }
      return [list [join $edges ""] $layer $x $y]
    }
  }
  return {"" "" 0 0}
}

proc check_pins {} {
  global strip_width column_width clock_pins clock_pin_reach
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set centre_low [expr {[$core xMin] + [um [expr {$strip_width + $column_width}]]}]
  set centre_high [expr {[$core xMax] - [um [expr {$strip_width + $column_width}]]}]
  set problems {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] edge layer x y
    incr count
    if {$name in $clock_pins} {
      set ok [expr {$edge eq "S" && $layer eq "Metal4" && $x - [$die xMin] <= [um $clock_pin_reach]}]
      set want "south edge within $clock_pin_reach um of the south-west corner, Metal4"
    } elseif {[string match host_* $name]} {
      set ok [expr {$edge eq "W" && $layer eq "Metal3"}]
      set want "west edge, Metal3"
    } elseif {[string match emu_* $name]} {
      set ok [expr {$edge eq "E" && $layer eq "Metal3"}]
      set want "east edge, Metal3"
    } else {
      set ok [expr {$edge eq "S" && $layer eq "Metal4" && $x >= $centre_low && $x <= $centre_high}]
      set want "south edge in the centre strip, Metal4"
    }
    if {!$ok} {
      lappend problems "$name on [expr {$edge eq {} ? {no edge} : $edge}] $layer, wants $want"
    }
  }
  result pins [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 4] {; }]" : "$count pins on their sides and layers"}]
}

proc check_layers {} {
  global signal_top_layer signal_bottom_layer
  set tech [ord::get_db_tech]
  set limit [[$tech findLayer TopMetal1] getRoutingLevel]
  set problems {}
  foreach name [list $signal_bottom_layer $signal_top_layer] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit} {
      lappend problems "the flow routes signals on $name"
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_place $bterm] 1]
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $limit} {
      lappend problems "pin [$bterm getName] is on $layer"
    }
  }
  result routing-layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "signals on $signal_bottom_layer to $signal_top_layer"}]
}

# SCD pins and scan_out ports that a net reaches, through buffers.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $iterm
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      }
    }
  }
  return $found
}

# Follow chain index from scan_in through each flop's SCD and Q to scan_out. Returns the flops in
# order, or an error text.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set visited [dict create]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return -code error "chain $index branches or breaks after [llength $flops] flops ([llength $loads] scan loads)"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        return -code error "chain $index ends on [$load getName]"
      }
      return $flops
    }
    set inst [$load getInst]
    if {[dict exists $visited $inst]} {
      return -code error "chain $index loops at [$inst getName]"
    }
    dict set visited $inst 1
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return -code error "chain $index does not reach scan_out\[$index\]"
}

# Scan enable pins (SCE of every scan flop and clock gate) that do not come from scan_en.
proc stray_enables {} {
  set block [ord::get_db_block]
  set enable_nets [dict create]
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  set stray {}
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]] && ![string match {sg13g2_slgcp_*} [[$inst getMaster] getName]]} continue
    if {![dict exists $enable_nets [[$inst findITerm SCE] getNet]]} { lappend stray [$inst getName] }
  }
  return $stray
}

# Chains 0 to scan_balanced_chains - 1 hold the core clock flops, balanced, and the last one the
# ring clock flops. Every scan flop is on one chain, no chain mixes clocks, none ends on the first
# stage of a synchronizer, and every test enable comes from scan_en.
proc check_chains {stage} {
  global scan_chains scan_balanced_chains scan_balance_pct
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {!$scan_flops} {
    set text "chains are not yet inserted (no scan flops)"
    if {$stage eq "pre-scan"} {
      result chains 1 "$text, accepted before scan insertion"
    } else {
      result chains 0 $text
    }
    return
  }
  set lengths {}
  set problems {}
  set chained 0
  set seen [dict create]
  for {set index 0} {$index < $scan_chains} {incr index} {
    if {[$block findBTerm "scan_in\[$index\]"] eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
      lappend problems "no port scan_in\[$index\] or scan_out\[$index\]"
      lappend lengths 0
      continue
    }
    if {[catch {trace_chain $index} flops]} {
      lappend problems $flops
      lappend lengths 0
      continue
    }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    set want [expr {$index < $scan_balanced_chains ? "core_clk" : "ring_clk"}]
    set clocks [dict create]
    foreach inst $flops {
      if {[dict exists $seen $inst]} { lappend problems "[$inst getName] is on chains [dict get $seen $inst] and $index" }
      dict set seen $inst $index
      lassign [scan_clock_root [$inst findITerm CLK]] port inversions
      dict incr clocks [expr {$inversions % 2 ? "inverted $port" : $port}]
    }
    if {[dict keys $clocks] ne [list $want]} {
      lappend problems "chain $index holds [join [lmap {clock count} $clocks {string cat "$count $clock"}] {, }] (wants $want only)"
    }
    if {[llength $flops] && [string match *.meta_reg [[lindex $flops end] getName]]} {
      lappend problems "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
    }
  }
  if {$chained != $scan_flops} {
    lappend problems "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }
  set balanced [lsearch -all -inline -integer -not [lrange $lengths 0 [expr {$scan_balanced_chains - 1}]] 0]
  if {[llength $balanced]} {
    set longest [tcl::mathfunc::max {*}$balanced]
    set spread [expr {100.0 * ($longest - [tcl::mathfunc::min {*}$balanced]) / $longest}]
    if {$spread > $scan_balance_pct} {
      lappend problems [format "chains 0 to %d differ by %.1f%% (at most %s%%)" [expr {$scan_balanced_chains - 1}] $spread $scan_balance_pct]
    }
  }
  set stray [stray_enables]
  if {[llength $stray]} {
    lappend problems "[llength $stray] test enables not on scan_en: [lrange $stray 0 4]"
  }
  result chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$scan_chains chains of [join $lengths { }] flops"}]
}

# Capture registers of the macro read data. The pin's 0.064 pF take the D pin's 2.6 fF and
# 317 um of wire at the slow corner (0.173 fF/um, scaled by 1.12), so a register may lie at
# most 300 um from its pin, measured along x and y, and the route keeps about 5% for detours.
set capture_limit 300

# Registers that a read data pin reaches through buffers, inverters and delay cells, and any
# other cell on the way.
proc capture_loads {net} {
  set registers {}
  set logic {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      if {[string match sg13g2_*df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
        lappend registers $iterm
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend logic $iterm
      }
    }
  }
  return [list $registers $logic]
}

proc pin_distance {from to} {
  lassign [$from getAvgXY] found x1 y1
  if {!$found} { lassign [[$from getInst] getLocation] x1 y1 }
  lassign [$to getAvgXY] found x2 y2
  if {!$found} { lassign [[$to getInst] getLocation] x2 y2 }
  return [to_um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

proc check_capture {macros} {
  global macro_masters capture_limit
  set problems {}
  set far {}
  set masters [lmap inst $macros { [$inst getMaster] getName }]
  foreach master $macro_masters {
    if {$master ni $masters} { lappend problems "no instance of $master" }
  }
  set bits 0
  set worst 0.0
  set worst_text ""
  foreach inst $macros {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match {*DOUT\[*} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
    }
    if {![llength $pins]} {
      lappend problems "$name has no DOUT pins"
      continue
    }
    set missing 0
    set macro_worst 0.0
    set macro_text ""
    set macro_bits 0
    foreach pin $pins {
      set pin_name [[$pin getMTerm] getName]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        incr missing
        continue
      }
      lassign [capture_loads $net] registers logic
      foreach iterm $logic {
        lappend problems "$name/$pin_name drives [[$iterm getInst] getName] before its register"
      }
      if {![llength $registers]} {
        incr missing
        continue
      }
      foreach register $registers {
        set distance [pin_distance $pin $register]
        set text [format "%.1f um from %s/%s to %s" $distance $name $pin_name [[$register getInst] getName]]
        if {$distance > $capture_limit} { lappend far $text }
        if {$distance > $macro_worst} {
          set macro_worst $distance
          set macro_text $text
        }
      }
      incr macro_bits
    }
    incr bits $macro_bits
    if {$missing} {
      lappend problems "$name: $missing of [llength $pins] DOUT bits reach no register"
    }
    if {$macro_bits} {
      puts [format "     %-20s %3d bits, worst %s" $name $macro_bits $macro_text]
    }
    if {$macro_worst > $worst} {
      set worst $macro_worst
      set worst_text $macro_text
    }
  }
  if {![llength $macros]} { lappend problems "no macros found" }
  if {[llength $far]} {
    set far [lsort -real -decreasing -index 0 $far]
    set problems [linsert $problems 0 "[llength $far] of $bits bits captured over $capture_limit um from the pin, worst [join [lrange $far 0 2] {; }]"]
  }
  result capture-registers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : "$bits DOUT bits of [llength $macros] macros, worst $worst_text (at most $capture_limit um)"}]
}

# load
set failed [catch {
  source [env_or FLOORPLAN_SETTINGS flow/soissons_dla/setup.tcl]
  source flow/lib/scan.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(FLOORPLAN_DEF)]} {
    read_def $::env(FLOORPLAN_DEF)
  } else {
    read_db [env_or FLOORPLAN_DB build/flow/3_place.odb]
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  check_utilization
  check_keepouts $macros
  check_orientation $macros
  check_pins
  check_layers
  check_chains [env_or FLOORPLAN_STAGE ""]
  check_capture $macros
} message]
if {$failed} {
  result check 0 "could not run: $message"
}
set failures [llength [lsearch -all -index 1 $results 0]]
puts "floorplan check: [expr {$failures ? "FAIL ($failures of [llength $results])" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
