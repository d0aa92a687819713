# Clock-pin slew on the extracted wiring of a routed database, and repeaters where it is over
#
# The long nets of the upper tree run east to west on Metal5, the only horizontal clock layer,
# and the router moves parts of them to Metal4 and Metal3 with a via at each change. Once
# extracted, their far loads read 160 to 265 ps of slew at slow where the tree stage's estimate
# gave under 150 (runs/route-08.rst to runs/route-10.rst). A wider rule on Metal5 and Metal4
# made the router move them down to Metal3 and read worse. So each such net is cut where its
# wire is, after routing: a repeater halfway between its driver and the loads over the limit.

# Nets of the core clock tree whose driver or any load reads over limit_ps of slew at the
# slowest corner loaded, as {net driver over_loads driver_slew_ps} items.
proc clock_slew_nets {limit_ps} {
  set found {}
  foreach net [clock_tree_nets {core_clk}] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set driver_slew [expr {[get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slew_max] * 1000.0}]
    set over {}
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      set slew [expr {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] * 1000.0}]
      if {$slew > $limit_ps} {
        lappend over $iterm
      }
    }
    if {[llength $over] || $driver_slew > $limit_ps} {
      lappend found [list $net $driver $over $driver_slew]
    }
  }
  return $found
}

# A point (um) for a repeater between two points, as near halfway along one of the two L-shaped
# paths between them as a cell may stand: on a placement row, margin_um from its ends. Rows are
# cut round the macros and their halos, and legalising a repeater whose straight halfway point
# had no row moved it up to 162 um (trial on rel-10's routing). With no such point between a
# quarter and three quarters of the way, the straight halfway point is returned, for the
# legaliser.
proc repeater_point {from_x from_y to_x to_y margin_um} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[to_um [$box xMin]] + $margin_um}] [to_um [$box yMin]] \
      [expr {[to_um [$box xMax]] - $margin_um}] [to_um [$box yMax]]]
  }
  set dx [expr {$to_x - $from_x}]
  set dy [expr {$to_y - $from_y}]
  set total [expr {abs($dx) + abs($dy)}]
  set best [list [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}]]
  if {$total <= 0} { return $best }
  set best_off 1.0
  foreach first {x y} {
    for {set step 0} {$step <= 50} {incr step} {
      set fraction [expr {0.25 + 0.01 * $step}]
      set off [expr {abs($fraction - 0.5)}]
      if {$off >= $best_off} continue
      set along [expr {$fraction * $total}]
      if {$first eq "x"} {
        set leg [expr {min($along, abs($dx))}]
        set x [expr {$from_x + ($dx < 0 ? -$leg : $leg)}]
        set rest [expr {$along - $leg}]
        set y [expr {$from_y + ($dy < 0 ? -$rest : $rest)}]
      } else {
        set leg [expr {min($along, abs($dy))}]
        set y [expr {$from_y + ($dy < 0 ? -$leg : $leg)}]
        set rest [expr {$along - $leg}]
        set x [expr {$from_x + ($dx < 0 ? -$rest : $rest)}]
      }
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set best [list $x $y]
          set best_off $off
          break
        }
      }
    }
  }
  return $best
}

# One repeater for each net that clock_slew_nets found. A net that spans short_um or less, or
# whose loads are all within the limit, has a driver too weak for its load (a root gate,
# sg13g2_slgcp_1, in front of a sg13g2_buf_16): a sg13g2_buf_4 beside the driver takes every
# load. Any other net gets a sg13g2_buf_16 halfway between its driver and the middle of the
# loads that are over (by repeater_point), and those loads move behind it. The cells are placed on the nearest row
# for place_changed_cells to legalise. Returns the number of repeaters.
proc repeat_clock_nets {items short_um prefix} {
  set count 0
  foreach item $items {
    lassign $item net driver over driver_slew
    lassign [iterm_xy $driver] driver_x driver_y
    set span [net_span $net]
    if {$span <= $short_um || ![llength $over]} {
      set out [buffer_loads $net [net_loads $net] ${prefix}_$count sg13g2_buf_4 [to_um $driver_x] [to_um $driver_y]]
      set where "sg13g2_buf_4 beside the driver"
    } else {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $over {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [repeater_point [to_um $driver_x] [to_um $driver_y] [to_um [expr {$sum_x / [llength $over]}]] \
        [to_um [expr {$sum_y / [llength $over]}]] 5.0] x y
      set out [buffer_loads $net $over ${prefix}_$count sg13g2_buf_16 $x $y]
      set where [format "sg13g2_buf_16 at %.1f %.1f for %d loads" $x $y [llength $over]]
    }
    $out setSigType CLOCK
    puts [format "clock slew: %s (%s, %.0f um, driver %.0f ps): %s" [$net getName] \
      [[[$driver getInst] getMaster] getName] $span $driver_slew $where]
    incr count
  }
  return $count
}
