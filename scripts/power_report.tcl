# Standard-cell and macro power of the routed soissons_dla at the full-load, partial-load and
# idle workloads, from netlist activity; run from the project root after scripts/netlist_sim.sh

source flow/soissons_dla/setup.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
  puts "power report: FAIL ($message)"
  exit 1
}

set database [setting POWER_DB build/flow/6_final.odb]
set parasitics [setting POWER_SPEF build/flow/6_final.spef]
set work [setting POWER_WORK build/flow/power]
set activity_dir [setting POWER_ACTIVITY $work]
set runs [setting POWER_RUNS "full_load partial_load idle full_load_run"]
set scope [setting POWER_SCOPE power_bench/bench/dut]
set annotated_minimum [setting POWER_ANNOTATED_PCT 95.0]
set signoff_dir [setting POWER_SIGNOFF build/signoff/soissons_dla]

foreach file [list $database $parasitics] {
  if {![file isfile $file] || [file size $file] == 0} { stop "$file is missing or empty" }
}

# Driver: one child session a run, all at once, then ratios and targets.
if {![info exists ::env(POWER_RUN)]} {
  file mkdir $work
  set pipes {}
  foreach run $runs {
    set activity $activity_dir/$run.vcd
    if {![file isfile $activity] || [file size $activity] == 0} { stop "$run: $activity is missing or empty" }
    file delete -force $work/$run.result
    set ::env(POWER_RUN) $run
    lappend pipes $run [open "|[list [info nameofexecutable] -no_init -no_splash -exit [info script]] 2>@1" r]
  }
  unset ::env(POWER_RUN)

  set failed {}
  foreach {run pipe} $pipes {
    set output [read $pipe]
    set log [open $work/$run.power.log w]
    puts -nonewline $log $output
    close $log
    if {[catch {close $pipe}] || ![file isfile $work/$run.result]} {
      foreach line [split $output \n] {
        if {[string match "power report: FAIL*" $line] || [string match "Error:*" $line]} { puts $line }
      }
      lappend failed $run
      continue
    }
    set handle [open $work/$run.result]
    set result($run) [read $handle]
    close $handle
  }
  if {[llength $failed]} { stop "[join $failed {, }] could not be measured (see $work/RUN.power.log)" }

  puts ""
  puts [format "%-14s %13s %9s %9s %9s %10s %8s %7s" run window_us total_mW cells_mW macros_mW annotated toggling time_s]
  foreach run $runs {
    set values $result($run)
    puts [format "%-14s %6.2f-%-6.2f %9.3f %9.3f %9.3f %9.1f%% %8d %7d" $run \
      [expr {[dict get $values from_ns] / 1000.0}] [expr {[dict get $values to_ns] / 1000.0}] \
      [expr {[dict get $values total] * 1e3}] [expr {[dict get $values cells] * 1e3}] [expr {[dict get $values macros] * 1e3}] \
      [dict get $values annotated_pct] [dict get $values toggling] [dict get $values seconds]]
  }
  foreach run $runs {
    set values $result($run)
    puts [format "%-14s cells: internal %.3f, switching %.3f, leakage %.4f mW; macros: internal %.3f, switching %.3f, leakage %.4f mW" $run \
      {*}[lmap key {cell_internal cell_switching cell_leakage macro_internal macro_switching macro_leakage} { expr {[dict get $values $key] * 1e3} }]]
  }
  puts "(toggling: flop outputs that change in the window)"

  foreach run {full_load partial_load idle} {
    if {$run ni $runs} { stop "the targets need full_load, partial_load and idle; POWER_RUNS is $runs" }
  }

  # the full-load figure beside sign-off's own on the same database
  set report $signoff_dir/report.json
  set signoff_mw ""
  if {[file isfile $report]} {
    catch {
      set signoff_mw [exec python3 -c {import json, sys
def find(node):
    if isinstance(node, dict):
        if isinstance(node.get("power_mw"), (int, float)): return node["power_mw"]
        for value in node.values():
            found = find(value)
            if found is not None: return found
    if isinstance(node, list):
        for value in node:
            found = find(value)
            if found is not None: return found
print(find(json.load(open(sys.argv[1]))))} $report]
    }
  } elseif {[file isfile $signoff_dir/power/instances.tsv]} {
    set handle [open $signoff_dir/power/instances.tsv]
    gets $handle
    set sum 0.0
    while {[gets $handle line] >= 0} { set sum [expr {$sum + [lindex [split $line \t] end]}] }
    close $handle
    set signoff_mw [expr {$sum * 1e3}]
    set report $signoff_dir/power/instances.tsv
  }
  if {[string is double -strict $signoff_mw]} {
    foreach run [list full_load full_load_run] {
      if {$run ni $runs} continue
      set measured [expr {[dict get $result($run) total] * 1e3}]
      puts [format "%s %.2f mW against sign-off's %.2f mW (%s): %+.1f%%" $run $measured $signoff_mw $report \
        [expr {100.0 * ($measured - $signoff_mw) / $signoff_mw}]]
    }
  } else {
    puts "no sign-off power figure in $signoff_dir"
  }

  # targets
  set full $result(full_load)
  set targets [list \
    "idle cells" [dict get $result(idle) cells] [dict get $full cells] 0.15 \
    "partial-load cells" [dict get $result(partial_load) cells] [dict get $full cells] 0.60 \
    "idle macros" [dict get $result(idle) macros] [dict get $full macros] 0.05]
  set misses {}
  foreach {name part whole limit} $targets {
    set ratio [expr {$part / $whole}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    puts [format "%-4s %-19s %6.1f%% of full load (at most %.0f%%)" $verdict $name [expr {100 * $ratio}] [expr {100 * $limit}]]
    if {$verdict eq "FAIL"} { lappend misses [format "%s at %.1f%% of full load" $name [expr {100 * $ratio}]] }
  }
  if {[llength $misses]} { stop [join $misses "; "] }
  puts "power report: PASS"
  exit 0
}

# Child: one workload.
set run $::env(POWER_RUN)
set activity $activity_dir/$run.vcd
if {[catch {open $activity_dir/$run.window.log} window]} { stop "$run: no $activity_dir/$run.window.log" }
if {![regexp -line {^POWER WINDOW (\S+) (\S+)} [read $window] -> from_ns to_ns]} { stop "$run: no window in $activity_dir/$run.window.log" }
close $window
set start [clock seconds]

foreach lib [corner_libs typ] { read_liberty $lib }
if {[catch {read_db $database} message]} { stop "$run: read_db $database: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { stop "$run: constraints/func.sdc: $message" }
if {[catch {read_spef $parasitics} message]} { stop "$run: read_spef $parasitics: $message" }
set_propagated_clock [all_clocks]

# Every driver of a net with loads needs its parasitics; the tree's dummy loads drive none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitic_report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $parasitic_report]} { stop "$run: no parasitic annotation from $parasitics" }
set bare {}
foreach line [split $parasitic_report \n] {
  set name [string trim $line]
  if {[string first / $name] < 0 || [catch {get_pins $name} pin]} continue
  set net [$pin net]
  if {$net eq "NULL"} continue
  # a driver left with no load has no wire to extract
  if {![llength [get_pins -quiet -of_objects $net -filter "direction==input"]] && ![llength [get_ports -quiet -of_objects $net]]} continue
  lappend bare $name
}
if {[llength $bare]} { stop "$run: [llength $bare] drivers without parasitics in $parasitics, such as [lindex $bare 0]" }

if {[catch {read_vcd -scope $scope $activity} message]} { stop "$run: read_vcd $activity: $message" }

# The clock tree takes its activity from the SDC, so the dump's own core clock has to run at that period.
set period [get_property [get_clocks core_clk] period]
set expected [expr {($to_ns - $from_ns) / $period}]
set edges 0
if {![catch {exec grep -m1 -E {^\s*\$var wire 1 \S+ core_clk \$end} $activity} line]} {
  set code [lindex $line 3]
  # grep exits 1 when it counts nothing
  catch {exec grep -c -x -F 1$code $activity} count
  set edges [lindex [split $count \n] 0]
}
if {abs($edges - $expected) > 0.01 * $expected + 1} {
  stop [format "%s: no toggles of core_clk in the window, %s rising edges in %s where %.0f are expected" $run $edges $activity $expected]
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> from_vcd] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  stop "$run: no activity annotation read from $activity"
}
set annotated_pct [expr {100.0 * $from_vcd / ($from_vcd + $unannotated)}]
if {$annotated_pct < $annotated_minimum} {
  stop [format "%s: %.1f%% of pins annotated from %s, under %.0f%%" $run $annotated_pct $activity $annotated_minimum]
}

# Macros are the kit's SRAMs; everything else counts as standard cells.
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros] != 12} { stop "$run: [llength $macros] macros found, 12 expected" }
set macro_power {0.0 0.0 0.0 0.0}
foreach macro $macros {
  set macro_power [lmap sum $macro_power value [sta::instance_power $macro $scene] { expr {$sum + $value} }]
}
lassign $macro_power macro_internal macro_switching macro_leakage macro_total
report_power > $work/$run.power.txt

set toggling 0
foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "vcd" && $density > 0} { incr toggling }
}

set values [dict create edges $edges toggling $toggling from_ns $from_ns to_ns $to_ns total $total macros $macro_total cells [expr {$total - $macro_total}] \
  cell_internal [expr {$internal - $macro_internal}] cell_switching [expr {$switching - $macro_switching}] \
  cell_leakage [expr {$leakage - $macro_leakage}] macro_internal $macro_internal macro_switching $macro_switching \
  macro_leakage $macro_leakage annotated_pct $annotated_pct seconds [expr {[clock seconds] - $start}]]
set handle [open $work/$run.result w]
puts $handle $values
close $handle
puts [format "%s: %.3f mW, cells %.3f mW, macros %.3f mW, %.1f%% of pins annotated, %d core clock edges, %d flop outputs toggle" $run \
  [expr {$total * 1e3}] [expr {($total - $macro_total) * 1e3}] [expr {$macro_total * 1e3}] $annotated_pct $edges $toggling]
