# Placement helpers

# Split the netlist's single tie cell of a kind into one per group of nearby loads, at most
# limit loads each, placed at the middle of its group. Loads are found by their pins, not by
# their cells' origins: a macro's tied pins lie along its pin edge, up to 900 um from its
# origin corner, and a tie cell placed at the origin left a 100 um net whose slew broke the
# macro's limit (runs/route-09.rst). Loads are taken in strips 20 um tall, left to right, and a
# group ends at limit loads or where the next load lies more than gap um from the group's
# first one, so that each group is a short run of neighbours. A macro's pins and cells' pins
# never share a group, since the macro's pins stand beyond its halo. The edits go through the
# timer's netlist commands so that it stays in step.
proc share_tie_cells {master_name port limit {gap 60}} {
  set strip [um 20]
  set reach [um $gap]
  set count 0
  foreach tie [get_cells -quiet -filter "ref_name == $master_name"] {
    set tie_name [get_full_name $tie]
    set net [get_nets -of_objects [get_pins $tie_name/$port]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set macro [[[$iterm getInst] getMaster] isBlock]
      lappend loads [list $pin $macro [expr {$y / $strip}] $x $y]
    }
    set loads [lsort -integer -index 3 $loads]
    set loads [lsort -integer -index 2 $loads]
    set loads [lsort -integer -index 1 $loads]
    foreach load $loads {
      disconnect_pin $net [lindex $load 0]
    }
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group]} {
        lassign [lindex $group 0] - macro strip_index x y
        set far [expr {abs([lindex $load 3] - $x) + abs([lindex $load 4] - $y)}]
        if {[llength $group] >= $limit || [lindex $load 1] != $macro
            || [lindex $load 2] != $strip_index || $far > $reach} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }
    foreach group $groups {
      set name [string map {sg13g2_ ""} $master_name]_$count
      set cell [make_instance $name $master_name]
      set wire [make_net ${name}_net]
      connect_pin $wire [get_pins $name/$port]
      set x 0
      set y 0
      foreach load $group {
        connect_pin $wire [lindex $load 0]
        incr x [lindex $load 3]
        incr y [lindex $load 4]
      }
      set cell [sta::sta_to_db_inst $cell]
      $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $cell setPlacementStatus PLACED
      incr count
    }
    delete_instance $tie_name
    delete_net $net
  }
  puts "$master_name: $count tie cells of at most $limit loads"
}
