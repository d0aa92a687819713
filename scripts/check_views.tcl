# Hand-off views against the final database, run from the project root

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Inputs and limits from the environment. The named ports are timed on the routed database and
# read from the slow Liberty, and the two figures must agree within 5% of the routed one, or
# 5 ps where that is more.
set database [setting VIEWS_DB build/flow/6_final.odb]
set parasitics [setting VIEWS_SPEF build/flow/6_final.spef]
set views_dir [setting VIEWS_DIR build/flow/views]
set sources [setting VIEWS_SOURCES build/flow/power_sources.toml]
set tolerance_pct [setting VIEWS_TOLERANCE_PCT 5]
set tolerance_floor_ns 0.005
set timed_ports [setting VIEWS_PORTS \
  {host_rx_symbol[5] host_tx_symbol[40] emu_rx_symbol[63] emu_tx_symbol[16] ring_in_data[0] ring_out_data[0]}]
set spef_scales {slow 1.12 typ 1 fast 0.88}

set problems {}
proc problem {item message} {
  global problems
  lappend problems $item
  puts "FAIL $item: $message"
}

proc stop {message} {
  puts "views check: FAIL ($message)"
  exit 1
}

set slow_spef [file rootname $parasitics]_slow.spef
set layout [file rootname $database].gds
foreach file [list $database $slow_spef $layout $sources] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# views
set views [dict create gds $design.gds lef $design.lef netlist $design.v physical ${design}_physical.v]
foreach corner {slow typ fast} {
  dict set views lib_$corner ${design}_$corner.lib
  dict set views spef_$corner ${design}_$corner.spef
}
foreach mode {func shift bist} {
  dict set views sdc_$mode ${design}_$mode.sdc
}
set present [dict create]
dict for {key name} $views {
  set file $views_dir/$name
  if {[file isfile $file] && [file size $file] > 0} {
    dict set present $key $file
  } else {
    problem $name "missing or empty in $views_dir"
  }
}

# The routed block at the slow corner. The functional SDC is read as the Liberty sessions read
# it, without port drivers or derates, but the output loads stay, and the Liberty's
# clock-to-output tables are read at the load that each port then drives.
read_views slow
read_db $database
read_spef $slow_spef
set ::clock_tree_built 1
rename ::set_driving_cell ::check_set_driving_cell
proc ::set_driving_cell {args} {}
read_checked_sdc constraints/func.sdc
rename ::set_driving_cell {}
rename ::check_set_driving_cell ::set_driving_cell
unset_timing_derate

# Ports as {name {shape}}: a bus is one entry with its range, and supplies are "supply".
proc add_bit {portsVar name shape} {
  upvar $portsVar ports
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $shape $bit]
  } else {
    dict lappend ports $name [list $shape]
  }
}

proc port_shapes {bits} {
  set shapes [dict create]
  dict for {name entries} $bits {
    set kinds [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set indices [lsort -integer [lmap entry $entries { expr {[llength $entry] == 2 ? [lindex $entry 1] : [continue]} }]]
    set shape [join $kinds /]
    if {[llength $indices]} {
      set shape "$shape\[[lindex $indices end]:[lindex $indices 0]\]"
      if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1 || [llength $indices] != [llength $entries]} {
        append shape " (gaps)"
      }
    }
    dict set shapes $name $shape
  }
  return $shapes
}

proc compare_ports {view expected actual} {
  set missing {}
  set extra {}
  set differ {}
  dict for {name shape} $expected {
    if {![dict exists $actual $name]} {
      lappend missing $name
    } elseif {[dict get $actual $name] ne $shape} {
      lappend differ "$name ($shape in the database, [dict get $actual $name] here)"
    }
  }
  dict for {name shape} $actual {
    if {![dict exists $expected $name]} { lappend extra $name }
  }
  if {[llength $missing]} { problem "$view ports" "[join $missing {, }] in the database but not in $view" }
  if {[llength $extra]} { problem "$view ports" "[join $extra {, }] in $view but not in the database" }
  if {[llength $differ]} { problem "$view ports" "[join [lrange $differ 0 4] {; }] ([llength $differ] differ)" }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_size [list [to_um [$die dx]] [to_um [$die dy]]]
set database_bits [dict create]
set signal_bits [dict create]
set pin_shapes [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    add_bit database_bits $name supply
    lappend supplies $name
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  add_bit database_bits $name $direction
  add_bit signal_bits $name $direction
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [to_um $value] }]]
    }
  }
  dict set pin_shapes $name [lsort $boxes]
}
set database_ports [port_shapes $database_bits]
set signal_ports [port_shapes $signal_bits]
puts [format "views check: %s has %d ports (%d bits), supplies %s" $database [dict size $database_ports] \
  [llength [$block getBTerms]] [join $supplies {, }]]

# LEF: outline, pins with their shapes, obstructions
proc read_lef_view {file} {
  set pins [dict create]
  set obstructions [dict create]
  set state top
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    switch $state {
      top {
        if {[regexp {^MACRO (\S+)$} $line -> macro]} {
          set state macro
        } elseif {![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|END LIBRARY)} $line]} {
          error "line $number: cannot read '$line'"
        }
      }
      macro {
        if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> width height]} {
          set size [list $width $height]
        } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
          dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
          set state pin
        } elseif {$line eq "OBS"} {
          set state obs
        } elseif {$line eq "END $macro"} {
          set state top
        } elseif {![regexp {^(FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE) } $line]} {
          error "line $number: cannot read '$line'"
        }
      }
      pin {
        if {[regexp {^DIRECTION (\S+) ;$} $line -> direction]} {
          dict set pins $pin direction [string tolower $direction]
        } elseif {[regexp {^USE (\S+) ;$} $line -> use]} {
          dict set pins $pin use $use
        } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
          dict with pins $pin {
            lappend shapes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
          }
        } elseif {$line eq "END $pin"} {
          set state macro
        } elseif {![regexp {^(PORT|END|SHAPE \S+ ;)$} $line]} {
          error "line $number: cannot read '$line' in pin $pin"
        }
      }
      obs {
        if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {[regexp {^RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
          dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } elseif {$line eq "END"} {
          set state macro
        } else {
          error "line $number: cannot read '$line' in the obstructions"
        }
      }
    }
  }
  if {![info exists macro] || ![info exists size] || $state ne "top"} {
    error "no complete MACRO with a SIZE"
  }
  return [list $macro $size $pins $obstructions]
}

# The sources file holds lines such as sources.VDD = [["TopMetal2", 505.12, 31.12], ...].
proc read_sources {file} {
  set found [dict create]
  foreach line [split [read_text $file] \n] {
    if {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net list]} {
      foreach {-> layer x y} [regexp -all -inline {\["([^"]+)", *([0-9.]+), *([0-9.]+)\]} $list] {
        dict lappend found $net [format "%s %.2f %.2f" $layer $x $y]
      }
    }
  }
  return $found
}

if {[dict exists $present lef]} {
  set lef_name [dict get $views lef]
  if {[catch {read_lef_view [dict get $present lef]} lef]} {
    problem $lef_name "unparsed: $lef"
  } else {
    lassign $lef macro size pins obstructions
    if {$macro ne $design} {
      problem $lef_name "macro $macro, not $design"
    }
    if {[format "%.3f %.3f" {*}$size] ne [format "%.3f %.3f" {*}$die_size]} {
      problem $lef_name "size [join $size { by }] um against the die's [join $die_size { by }] um"
    }
    set lef_bits [dict create]
    set moved {}
    dict for {pin fields} $pins {
      if {[dict get $fields use] in {POWER GROUND}} {
        add_bit lef_bits $pin supply
        continue
      }
      add_bit lef_bits $pin [dict get $fields direction]
      if {[dict exists $pin_shapes $pin] && [lsort [dict get $fields shapes]] ne [dict get $pin_shapes $pin]} {
        lappend moved $pin
      }
    }
    compare_ports $lef_name $database_ports [port_shapes $lef_bits]
    if {[llength $moved]} {
      problem "$lef_name pins" "[llength $moved] pins lie unlike the database's, such as [lindex $moved 0]"
    }

    # supply pins on the sign-off sources, six a rail
    set expected [read_sources $sources]
    foreach net $supplies {
      set taps {}
      if {[dict exists $pins $net]} {
        foreach shape [dict get $pins $net shapes] {
          lassign $shape layer x0 y0 x1 y1
          lappend taps [format "%s %.2f %.2f" $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
      set wanted [expr {[dict exists $expected $net] ? [dict get $expected $net] : {}}]
      if {![llength $wanted] || [lsort $taps] ne [lsort $wanted]} {
        problem "$lef_name taps" "$net taps at {[join [lsort $taps] {, }]}, sources at {[join [lsort $wanted] {, }]}"
      }
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && ![dict exists $obstructions [$layer getName]]} {
        problem "$lef_name obstructions" "nothing blocked on [$layer getName]"
      }
    }
  }
}

# Liberty: a reader of groups and attributes that refuses whatever it does not know
proc liberty_statement {tokens indexVar} {
  upvar $indexVar index
  set name [lindex $tokens $index]
  set next [lindex $tokens [expr {$index + 1}]]
  if {$next eq ":"} {
    set value [string trim [lindex $tokens [expr {$index + 2}]] \"]
    if {[lindex $tokens [expr {$index + 3}]] ne ";"} {
      error "attribute $name is not closed by ';'"
    }
    incr index 4
    return [list attribute $name $value]
  }
  if {$next ne "("} {
    error "cannot read '$name $next'"
  }
  incr index 2
  set arguments {}
  while {[lindex $tokens $index] ne ")"} {
    if {$index >= [llength $tokens]} { error "$name ( is never closed" }
    if {[lindex $tokens $index] ne ","} { lappend arguments [string trim [lindex $tokens $index] \"] }
    incr index
  }
  incr index
  set after [lindex $tokens $index]
  incr index
  if {$after eq ";"} {
    return [list complex $name $arguments]
  }
  if {$after ne "\{"} {
    error "$name ([join $arguments ,]) is followed by '$after'"
  }
  set items {}
  while {[lindex $tokens $index] ne "\}"} {
    if {$index >= [llength $tokens]} { error "group $name ([join $arguments ,]) is never closed" }
    lappend items [liberty_statement $tokens index]
  }
  incr index
  return [list group $name $arguments $items]
}

proc liberty_attribute {items name} {
  foreach item $items {
    if {[lindex $item 0] ne "group" && [lindex $item 1] eq $name} { return [lindex $item 2] }
  }
  return ""
}

proc liberty_numbers {text} {
  return [lmap value [split [join $text ,] ,] { string trim $value }]
}

# {ports timing}: ports as for the database, timing as {pin {{related type {table {index values}}} ...}}
proc read_liberty_view {file design} {
  set text [read_text $file]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+} $text]
  set index 0
  set library [liberty_statement $tokens index]
  if {$index != [llength $tokens] || [lindex $library 0] ne "group" || [lindex $library 1] ne "library"} {
    error "not one library group"
  }
  set widths [dict create]
  set cells {}
  foreach item [lindex $library 3] {
    lassign $item kind name arguments items
    if {$kind ne "group"} continue
    switch $name {
      type { dict set widths [lindex $arguments 0] [liberty_attribute $items bit_width] }
      cell { lappend cells $item }
      lu_table_template - operating_conditions {}
      default { error "unparsed Liberty group $name in the library" }
    }
  }
  if {[llength $cells] != 1 || [lindex $cells 0 2] ne $design} {
    error "[llength $cells] cells, not one $design"
  }
  set bits [dict create]
  set timing [dict create]
  set pins {}
  foreach item [lindex $cells 0 3] {
    lassign $item kind name arguments items
    if {$kind ne "group"} continue
    switch $name {
      pin { lappend pins [list [lindex $arguments 0] [liberty_attribute $items direction] $items] }
      pg_pin { add_bit bits [lindex $arguments 0] supply }
      bus {
        set bus [lindex $arguments 0]
        set type [liberty_attribute $items bus_type]
        if {![dict exists $widths $type]} { error "bus $bus has no type $type" }
        set members 0
        foreach member $items {
          if {[lindex $member 0] ne "group"} continue
          if {[lindex $member 1] ne "pin"} { error "unparsed Liberty group [lindex $member 1] in bus $bus" }
          lappend pins [list [lindex $member 2 0] [liberty_attribute [lindex $member 3] direction] [lindex $member 3]]
          incr members
        }
        if {$members != [dict get $widths $type]} {
          error "bus $bus has $members pins for a width of [dict get $widths $type]"
        }
      }
      default { error "unparsed Liberty group $name in cell $design" }
    }
  }
  foreach pin $pins {
    lassign $pin name direction items
    add_bit bits $name $direction
    foreach group $items {
      lassign $group kind type arguments fields
      if {$kind ne "group"} continue
      if {$type ne "timing"} { error "unparsed Liberty group $type in pin $name" }
      set tables [dict create]
      foreach table $fields {
        lassign $table kind table_name template values
        if {$kind ne "group"} continue
        if {$table_name ni {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}} {
          error "unparsed Liberty group $table_name in a timing group of pin $name"
        }
        dict set tables $table_name [list [liberty_numbers [liberty_attribute $values index_1]] [liberty_numbers [liberty_attribute $values values]]]
      }
      dict lappend timing $name [list [liberty_attribute $fields related_pin] [liberty_attribute $fields timing_type] $tables]
    }
  }
  return [list [port_shapes $bits] $timing]
}

set slow_timing {}
foreach corner {slow typ fast} {
  if {![dict exists $present lib_$corner]} continue
  set name [dict get $views lib_$corner]
  if {[catch {read_liberty_view [dict get $present lib_$corner] $design} liberty]} {
    problem $name "unparsed: $liberty"
    continue
  }
  compare_ports $name $database_ports [lindex $liberty 0]
  if {$corner eq "slow"} {
    set slow_timing [lindex $liberty 1]
  }
}

# Netlists: the header's ports and declarations, and how many physical-only cells there are
proc read_netlist_view {file supplies} {
  set text [read_text $file]
  if {![regexp {^\s*module\s+(\S+)\s*\(([^;]*)\);} $text -> module header]} {
    error "no module header"
  }
  set listed [lmap port [split $header ,] { string trim $port }]
  set bits [dict create]
  set declared {}
  set start [string first ";" $text]
  foreach line [split [string range $text [expr {$start + 1}] [expr {$start + 200000}]] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;\s*$} $line -> direction msb lsb name]} break
    if {$direction eq "inout" && $name in $supplies} { set direction supply }
    if {$msb eq ""} {
      add_bit bits $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        add_bit bits $name\[$bit\] $direction
      }
    }
    lappend declared $name
  }
  if {[lsort $listed] ne [lsort $declared]} {
    error "the header lists [llength $listed] ports and [llength $declared] are declared"
  }
  set physical [regexp -all -line {^\s*sg13g2_(?:fill|decap|antenna)\S*\s} $text]
  return [list $module [port_shapes $bits] $physical]
}

foreach key {netlist physical} {
  if {![dict exists $present $key]} continue
  set name [dict get $views $key]
  if {[catch {read_netlist_view [dict get $present $key] $supplies} netlist]} {
    problem $name "unparsed: $netlist"
    continue
  }
  lassign $netlist module ports physical
  if {$module ne $design} {
    problem $name "module $module, not $design"
  }
  # The netlist without physical-only cells has no supply connections either.
  compare_ports $name [expr {$key eq "physical" ? $database_ports : $signal_ports}] $ports
  if {$key eq "netlist" && $physical} {
    problem $name "$physical fill, decap or antenna cells"
  }
  if {$key eq "physical" && !$physical} {
    problem $name "no fill, decap or antenna cells"
  }
}

# GDS, parasitics and constraints
if {[dict exists $present gds]} {
  if {[catch {exec cmp -s [dict get $present gds] $layout}]} {
    problem [dict get $views gds] "differs from $layout"
  }
}
foreach corner {slow typ fast} {
  if {![dict exists $present spef_$corner]} continue
  set name [dict get $views spef_$corner]
  set channel [open [dict get $present spef_$corner]]
  set head [read $channel 4000]
  close $channel
  if {![regexp "\\*DESIGN \"$design\"" $head] || ![regexp {\*C_UNIT ([0-9.]+) PF} $head -> scale] ||
      $scale != [dict get $spef_scales $corner]} {
    problem $name "not the $corner extraction of $design (capacitance scale [dict get $spef_scales $corner])"
  }
}
foreach mode {func shift bist} {
  if {![dict exists $present sdc_$mode]} continue
  set name [dict get $views sdc_$mode]
  set text [read_text [dict get $present sdc_$mode]]
  if {![regexp "current_design $design\n" $text] || ![regexp {create_clock -name core_clk } $text]} {
    problem $name "no core_clk of $design"
  }
  if {[regexp {get_(pins|cells|nets) [^\n]*} $text object]} {
    problem $name "names an object inside the block ($object)"
  }
}

# Port timing at the slow corner. Setup is the port-to-register delay less the capture clock's
# latency plus the register's setup time; clock-to-output is the arrival at the port, read from
# the Liberty table at the load that the routed port drives.
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc liberty_arc {timing pin clock types} {
  set found {}
  foreach arc [expr {[dict exists $timing $pin] ? [dict get $timing $pin] : {}}] {
    lassign $arc related type tables
    if {$related eq $clock && $type in $types} { lappend found $arc }
  }
  return $found
}

proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1 && ![llength $index]} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "a table of [llength $values] values on [llength $index] points"
  }
  set last [expr {[llength $index] - 2}]
  for {set segment 0} {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {incr segment} {}
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set compared 0
if {[llength $slow_timing]} {
  puts [format "views check: port timing at the slow corner, %s against %s with its slow extraction" \
    [dict get $views lib_slow] $database]
  puts [format "  %-20s %-26s %10s %10s %7s" port arc Liberty routed apart]
  foreach port $timed_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      problem timing "$port is no port of $design"
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach rf {rise fall} {
      if {$input} {
        set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay max]
      } else {
        set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay max]
      }
      set end [lindex $ends 0]
      if {$end eq "" || [$end is_unconstrained]} {
        problem timing "no routed path [expr {$input ? "from" : "to"}] $port ($rf)"
        continue
      }
      set clock [get_full_name [lindex [get_property [$end target_clk] sources] 0]]
      set load ""
      if {$input} {
        set arc "setup $rf"
        set routed [expr {[ns [$end data_arrival_time]] - [ns [[[$end path] start_path] arrival]] -
                          [ns [$end target_clk_delay]] + [ns [$end margin]]}]
        set arcs [liberty_arc $slow_timing $port $clock {setup_rising setup_falling}]
        set table ${rf}_constraint
      } else {
        set arc "clock-to-out $rf"
        set pins [[$end path] pins]
        if {[get_full_name [lindex $pins 0]] ne $port} {
          problem timing "the path to $port does not end at it"
          continue
        }
        set load [expr {[[[lindex $pins 1] net] capacitance [sta::cmd_scene] max] * 1e12}]
        set arcs [liberty_arc $slow_timing $port $clock {rising_edge falling_edge}]
        set table cell_$rf
        set edge [expr {[lindex $arcs 0 1] eq "falling_edge" ? [get_property [$end target_clk] period] / 2 : 0.0}]
        set routed [expr {[ns [$end data_arrival_time]] - $edge}]
      }
      if {[llength $arcs] != 1 || ![dict exists [lindex $arcs 0 2] $table]} {
        problem timing "[dict get $views lib_slow] has [llength $arcs] $arc arcs of $port from $clock"
        continue
      }
      if {[catch {table_value [dict get [lindex $arcs 0 2] $table] [expr {$load eq "" ? 0 : $load}]} liberty]} {
        problem timing "$port $arc: $liberty"
        continue
      }
      set apart [expr {abs($liberty - $routed)}]
      set percent [expr {abs($routed) > 0 ? 100.0 * $apart / abs($routed) : 100.0}]
      set label [expr {$load eq "" ? $arc : [format "%s %.1f fF" $arc [expr {$load * 1000}]]}]
      puts [format "  %-20s %-26s %7.3f ns %7.3f ns %6.1f%%" $port $label $liberty $routed $percent]
      incr compared
      if {$apart > max($tolerance_pct / 100.0 * abs($routed), $tolerance_floor_ns)} {
        problem timing [format "%s %s is %.3f ns in %s and %.3f ns routed, %.1f%% apart (limit %s%%)" \
          $port $arc $liberty [dict get $views lib_slow] $routed $percent $tolerance_pct]
      }
    }
  }
}

if {[llength $problems]} {
  puts "views check: FAIL ([llength $problems] problems: [join [lsort -unique $problems] {, }])"
  exit 1
}
puts [format "views check: PASS (%d views; ports of the LEF, three Liberty files and two netlists equal the database's %d; %d supply taps on the sources; %d port arcs within %s%% of the routed timing)" \
  [dict size $views] [dict size $database_ports] [expr {6 * [llength $supplies]}] $compared $tolerance_pct]
