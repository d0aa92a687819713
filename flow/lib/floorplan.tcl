# Floorplan helpers: macro stacks, pin rows and the registers along each macro's pin row

# A position snapped down to a grid that starts at the core's left edge (um).
proc snap {value grid} {
  set core_x [to_um [[[ord::get_db_block] getCoreArea] xMin]]
  return [expr {$core_x + floor(($value - $core_x) / $grid + 1e-6) * $grid}]
}

# Width and height of an instance's master (um).
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Place a facing pair of macros in a column: the upper one with its pins down (R0), the lower one
# mirrored with its pins up (MX), a channel between. Returns the lower macro's bottom edge.
proc place_facing_pair {upper lower x_upper x_lower top} {
  global channel_height
  set upper_height [lindex [macro_size $upper] 1]
  set lower_height [lindex [macro_size $lower] 1]
  set upper_y [expr {$top - $upper_height}]
  set lower_y [expr {$upper_y - $channel_height - $lower_height}]
  place_macro -macro_name $upper -location [list $x_upper $upper_y] -orientation R0
  place_macro -macro_name $lower -location [list $x_lower $lower_y] -orientation MX
  return [to_um [[[[ord::get_db_block] findInst $lower] getBBox] yMin]]
}

# The side (N or S) on which a placed macro has its signal pins.
proc pin_side {inst} {
  set master_height [[$inst getMaster] getHeight]
  set low 0
  set high 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] < $master_height / 2} { incr low } else { incr high }
  }
  set bottom [expr {$low > $high}]
  set mirrored [expr {[$inst getOrient] in {MX R180}}]
  return [expr {$bottom != $mirrored ? "S" : "N"}]
}

# The band in which a macro's pin-row registers are placed: beside its pin edge, past the halo.
proc pin_band {inst} {
  global macro_halo band_depth
  set box [$inst getBBox]
  set x_low [to_um [$box xMin]]
  set x_high [to_um [$box xMax]]
  if {[pin_side $inst] eq "S"} {
    set top [expr {[to_um [$box yMin]] - $macro_halo}]
    return [list $x_low [expr {$top - $band_depth}] $x_high $top]
  }
  set bottom [expr {[to_um [$box yMax]] + $macro_halo}]
  return [list $x_low $bottom $x_high [expr {$bottom + $band_depth}]]
}

# Standard cells of the macro's own wrapper that drive its input pins or take its outputs
# directly, each with the x positions of the pins it meets.
proc pin_row_cells {inst} {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} continue
      # A register outside the wrapper that drives a data pin directly (the transmitter's replay
      # write data) goes with it too, since its wire went round the macro's end (route-04).
      set register [string match sg13g2_*dfrbp* [[$cell getMaster] getName]]
      if {[string first $wrapper [$cell getName]] != 0 && !($register && [$iterm isInputSignal])} continue
      if {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        dict lappend found $cell $x
      }
    }
  }
  return $found
}

# Place cells on the rows inside a band, each as near its wanted x as the cells before it allow,
# filling the rows in turn. Returns the cells that did not fit.
proc place_in_band {band wanted} {
  global site_width row_height
  lassign $band x_low y_low x_high y_high
  set core_y [to_um [[[ord::get_db_block] getCoreArea] yMin]]
  set first_row [expr {int(ceil(($y_low - $core_y) / $row_height - 1e-6))}]
  set last_row [expr {int(floor(($y_high - $core_y) / $row_height + 1e-6)) - 1}]
  set rows [expr {$last_row - $first_row + 1}]
  set cursor [lrepeat $rows $x_low]
  set left {}
  set index 0
  foreach {cell x} [lsort -real -stride 2 -index 1 $wanted] {
    set width [to_um [[$cell getMaster] getWidth]]
    set x [expr {min(max($x, $x_low + $width / 2), $x_high - $width / 2)}]
    set placed 0
    for {set try 0} {$try < $rows && !$placed} {incr try} {
      set row [expr {($index + $try) % $rows}]
      set at [snap [expr {max($x - $width / 2, [lindex $cursor $row])}] $site_width]
      if {$at < [lindex $cursor $row]} { set at [expr {$at + $site_width}] }
      if {$at + $width > $x_high} continue
      set y [expr {$core_y + ($first_row + $row) * $row_height}]
      $cell setOrient [expr {($first_row + $row) % 2 ? "MX" : "R0"}]
      $cell setLocation [um $at] [um $y]
      $cell setPlacementStatus FIRM
      lset cursor $row [expr {$at + $width}]
      set placed 1
    }
    if {!$placed} { lappend left $cell }
    incr index
  }
  return $left
}

# Place pins in a row along one die edge, in the order given, centred on a point of that edge.
proc place_pin_row {names side layer center pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  set track [expr {$side in {W E} ? 0.42 : 0.48}]
  foreach name $names {
    set along [expr {round(($start + $index * $pitch) / $track) * $track}]
    switch $side {
      W { set location [list [to_um [$die xMin]] $along]; set size {1.0 0.2} }
      E { set location [list [to_um [$die xMax]] $along]; set size {1.0 0.2} }
      S { set location [list $along [to_um [$die yMin]]]; set size {0.2 1.0} }
      N { set location [list $along [to_um [$die yMax]]]; set size {0.2 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Port names matching the patterns, buses in bit order.
proc port_names {args} {
  set names {}
  foreach pattern $args {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}
