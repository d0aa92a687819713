# Utilization and clock gating of the routed soissons_dla, run from the project root

source flow/soissons_dla/setup.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
  puts "design report: FAIL ($message)"
  exit 1
}

# A DEF with its LEFs stands in for the database in the failing case.
set database [setting DESIGN_DB build/flow/6_final.odb]
set def [setting DESIGN_DEF ""]
set utilization_target [setting DESIGN_UTILIZATION_PCT 53.0]
set utilization_tolerance [setting DESIGN_UTILIZATION_TOLERANCE 1.0]
set gated_minimum [setting DESIGN_GATED_PCT 90.0]
set gate_pattern [setting DESIGN_GATE_CELL sg13g2_slgcp_*]

if {$def ne ""} {
  set source $def
  if {![file isfile $def] || [file size $def] == 0} { stop "$def is missing or empty" }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] { read_lef $lef }
  if {[catch {read_def $def} message]} { stop "read_def $def: $message" }
} else {
  set source $database
  if {![file isfile $database] || [file size $database] == 0} { stop "$database is missing or empty" }
  if {[catch {read_db $database} message]} { stop "read_db $database: $message" }
}
foreach lib [corner_libs typ] { read_liberty $lib }

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no block in $source" }
set micron [$block getDbUnitsPerMicron]

# utilization: cells and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0} { stop "$source has no core area" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f x %.1f um, %.0f um2" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $core_area]
puts [format "standard cells %d, %.0f um2; macros %d, %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "utilization %.2f%% (target %.1f%%, within %.1f points)" $utilization $utilization_target $utilization_tolerance]

# Clock gating: from each flop's clock pin back through buffers and inverters to a port,
# marking the flop gated once a clock gate is passed. Any other cell ends the walk ungated.
set roots [dict create]
proc trace_clock {net} {
  global roots gate_pattern
  set key [$net getName]
  if {[dict exists $roots $key]} { return [dict get $roots $key] }
  set result [list "" 0 "no driver"]
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { set result [list [$port getName] 0 ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set name [[$pin getMTerm] getName]
        if {$name eq "A" || $name eq "CLK"} { set input [$pin getNet] }
      }
    }
    if {[string match $gate_pattern $master] && $input ne ""} {
      set result [lreplace [trace_clock $input] 1 1 1]
    } elseif {([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]) && $input ne ""} {
      set result [trace_clock $input]
    } else {
      set result [list "" 0 $master]
    }
  }
  dict set roots $key $result
  return $result
}

set flops 0
set gated 0
set per_root [dict create]
set other [dict create]
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  set clock_net ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clock_net [$iterm getNet] }
  }
  incr flops
  if {$clock_net eq "" || $clock_net eq "NULL"} {
    dict incr other "unconnected clock pin"
    dict incr per_root "none ungated"
    continue
  }
  lassign [trace_clock $clock_net] root is_gated via
  if {$root eq ""} {
    dict incr other $via
    set root "other"
  }
  incr gated $is_gated
  dict incr per_root "$root [expr {$is_gated ? {gated} : {ungated}}]"
}
if {!$flops} { stop "no flops found in $source" }

set gated_pct [expr {100.0 * $gated / $flops}]
foreach root [lsort -unique [lmap key [dict keys $per_root] { lindex $key 0 }]] {
  set in [expr {[dict exists $per_root "$root gated"] ? [dict get $per_root "$root gated"] : 0}]
  set out [expr {[dict exists $per_root "$root ungated"] ? [dict get $per_root "$root ungated"] : 0}]
  puts [format "  %-10s %6d flops, %6d behind a clock gate, %6d not" $root [expr {$in + $out}] $in $out]
}
dict for {master count} $other {
  puts "  $count flops reached through $master, counted as not gated"
}
puts [format "gated flops %d of %d, %.2f%% (at least %.1f%%); ring_clk and tap_tck flops are in the count, gated only where a clock gate drives them" \
  $gated $flops $gated_pct $gated_minimum]

set misses {}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend misses [format "utilization %.2f%% is %.2f points from %.1f%%" $utilization [expr {$utilization - $utilization_target}] $utilization_target]
}
if {$gated_pct < $gated_minimum} {
  lappend misses [format "gated flops %.2f%% under %.1f%%" $gated_pct $gated_minimum]
}
if {[llength $misses]} { stop [join $misses "; "] }
puts "design report: PASS"
