# Core clock tree check on the routed database, run from the project root

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Inputs and limits from the environment. Each corner is timed in a session of its own, since
# several corners in one session mix their latencies.
set database [setting CLOCK_DB build/flow/6_final.odb]
set parasitics [setting CLOCK_SPEF build/flow/6_final.spef]
set latency_limit [setting CLOCK_LATENCY_NS 3.0]
set skew_limit [setting CLOCK_SKEW_NS 0.6]
set slew_limit [setting CLOCK_SLEW_PS 150]

proc stop {message} {
  puts "clock check: FAIL ($message)"
  exit 1
}

foreach file [list $database $parasitics] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# Driver: one child session a corner, then the verdict over all three.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach mode {func shift bist} {
    foreach corner {slow typ fast} {
      set ::env(CLOCK_MODE) $mode
      set ::env(CLOCK_CORNER) $corner
      set status [catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]
      if {$status} { lappend failed "$mode $corner" }
    }
  }
  if {[llength $failed]} {
    puts "clock check: FAIL at [join $failed {, }]"
    exit 1
  }
  puts [format "clock check: PASS in func, shift and bist at slow, typ and fast (latency %.2f ns, skew %.2f ns, slew %.0f ps)" \
    $latency_limit $skew_limit $slew_limit]
  exit 0
}

# The slow and fast corners read the extraction scaled to their capacitance, which the final
# stage writes beside the nominal one.
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {$corner ne "typ"} {
  set parasitics [file rootname $parasitics]_$corner.spef
  if {![file isfile $parasitics]} {
    stop "$mode $corner: $parasitics is missing"
  }
}
read_views $corner
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $parasitics
set corner "$mode $corner"
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] \n] {
  dict set unannotated [string trim $line] 1
}

# The tree: every net from the core clock port through buffers, inverters and clock gates.
set block [ord::get_db_block]
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  stop "$corner: no core_clk net"
}
set queue [list [$port getNet]]
set tree_pins {}
set tree_drivers {}
set sinks {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  # A driver whose net has no load has no wire to extract, and no sink behind it.
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { set loaded 1 }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    # antenna diodes are no sinks and have no timing
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    lappend tree_pins $name
    if {[$iterm isOutputSignal] && $loaded} { lappend tree_drivers $name }
    if {![$iterm isInputSignal]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] || [string match sg13g2_slgcp* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    } else {
      lappend sinks [list $name [[$inst getMaster] isBlock]]
    }
  }
}
# Every driver in the tree must have parasitics.
set bare {}
foreach name $tree_drivers {
  if {[dict exists $unannotated $name]} { lappend bare $name }
}
if {[llength $bare]} {
  stop "$corner: [llength $bare] clock tree drivers without parasitics, such as [lindex $bare 0]"
}

set macro_pins [llength [lsearch -all -index 1 $sinks 1]]
if {![llength $sinks] || !$macro_pins} {
  stop "$corner: [llength $sinks] sinks and $macro_pins macro clock pins found below core_clk"
}

# insertion delay and skew
set arrivals {}
foreach sink $sinks {
  set pin [get_pins [lindex $sink 0]]
  lappend arrivals [list [lindex $sink 0] [get_property $pin arrival_max_rise] [lindex $sink 1]]
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
set macro_times [lmap item $arrivals { expr {[lindex $item 2] ? [lindex $item 1] : [continue]} }]
set skew [expr {$latest - $earliest}]

# slew at every pin of the tree
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach name $tree_pins {
  set slew [expr {[get_property [get_pins $name] slew_max] * 1000.0}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  if {$slew > $slew_limit} { incr over }
}

puts [format "%s: %d sinks (%d macro clock pins), %d tree pins" $corner [llength $arrivals] $macro_pins [llength $tree_pins]]
puts [format "%s: insertion delay %.3f to %.3f ns, mean %.3f ns; macro pins %.3f to %.3f ns" $corner \
  $earliest $latest $mean [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
puts [format "%s: skew %.3f ns (earliest %s, latest %s)" $corner $skew $earliest_pin $latest_pin]
puts [format "%s: worst slew %.0f ps at %s, %d pins over %.0f ps" $corner $worst_slew $worst_slew_pin $over $slew_limit]

set misses {}
if {$latest > $latency_limit} { lappend misses [format "insertion delay %.3f ns over %.2f" $latest $latency_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew %.3f ns over %.2f" $skew $skew_limit] }
if {$over} { lappend misses "$over pins over $slew_limit ps of slew" }
if {[llength $misses]} {
  stop "$corner: [join $misses {; }]"
}
puts "clock check: PASS at $corner"
