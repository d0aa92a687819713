# Routing helpers: layers, the global-route gate and the router's own count of violations

# Signals on Metal2 to TopMetal1, Metal1 for pin access. Clock nets above the leaves take
# Metal5 and TopMetal1, where the trunk's rule of double width and spacing has room. Over the
# SRAM columns TopMetal1 is the only vertical layer (the macros block Metal1 to Metal4), and
# crossings there overflowed at 0.15, so it keeps its full capacity.
proc set_route_layers {} {
  global signal_bottom_layer signal_top_layer layer_adjustments
  set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal5-$signal_top_layer
  dict for {layer adjustment} [dict merge $layer_adjustments {TopMetal1 0.0}] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Wire estimates per corner, scaled as the extraction is read (slow 1.12, fast 0.88, see
# read_extracted) and by 1.10, the median ratio of extracted to estimated capacitance on the
# nets over 100 fF of run route-02. Unscaled, the global-route estimate read that run's setup
# 1.6 ns better than its extraction. The platform's figures are taken from its own script.
proc set_corner_wire_parasitics {scales} {
  global platform_dir
  rename ::set_layer_rc ::platform_set_layer_rc
  proc ::set_layer_rc {args} { lappend ::recorded_layer_rc $args }
  set ::recorded_layer_rc {}
  source $platform_dir/setRC.tcl
  rename ::set_layer_rc {}
  rename ::platform_set_layer_rc ::set_layer_rc
  dict for {corner scale} $scales {
    foreach call $::recorded_layer_rc {
      if {[dict exists $call -capacitance]} {
        dict set call -capacitance [expr {[dict get $call -capacitance] * $scale * 1.10}]
      }
      set_layer_rc -corner $corner {*}$call
    }
  }
}

# Stop before detailed routing when setup at global route is worse than floor (ns) at any
# endpoint but the known ones, whose slack is only reported.
proc judge_global_route {floor known} {
  set slack 1e9
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set path_slack [get_property $path slack]
    if {$pin in $known} {
      puts [format "global route: %s slack %.3f ns (known)" $pin $path_slack]
    } elseif {$path_slack < $slack} {
      set slack $path_slack
      set worst $pin
    }
  }
  set hold [sta::worst_slack -min]
  puts [format "global route: setup %.3f ns at %s, hold %.3f ns, floor %.3f ns" $slack $worst $hold $floor]
  if {$slack < $floor} {
    fail [format "setup at global route %.3f ns is below %.3f ns" $slack $floor]
  }
}

# Violations left in the router's report, by type.
proc report_route_drc {file} {
  set counts [dict create]
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {^violation type:\s*(.+)$} [string trim $line] -> type]} {
        dict incr counts $type
      }
    }
    close $channel
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts "detailed route: $total violations [expr {$total ? $counts : {}}]"
  return $total
}
