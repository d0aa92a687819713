# Hand-off views of soissons_dla from the final database, one step a session

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Inputs from the environment. The slow and fast extractions lie beside the nominal one.
set database [setting VIEWS_DB $flow_dir/6_final.odb]
set parasitics [setting VIEWS_SPEF $flow_dir/6_final.spef]
set views_dir [setting VIEWS_DIR $flow_dir/views]
set step [setting VIEWS_STEP ""]

proc corner_spef {corner} {
  global parasitics
  if {$corner eq "typ"} {
    return $parasitics
  }
  return [file rootname $parasitics]_$corner.spef
}

foreach file [list $database $parasitics [corner_spef slow] [corner_spef fast]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {$step ni {abstract sdc liberty}} {
  fail "VIEWS_STEP must be abstract, sdc or liberty, not '$step'"
}
file mkdir $views_dir

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc lef_number {dbu} {
  return [string trimright [string trimright [format %.3f [to_um $dbu]] 0] .]
}

proc lef_rect {box} {
  return "RECT  [join [lmap value $box { lef_number $value }]] ;"
}

# A box {x0 y0 x1 y1} less a set of holes, as rectangles. The region is cut into slabs at
# every hole edge, along x or along y, whichever gives fewer rectangles.
proc slab_cover {box holes axis} {
  if {$axis eq "y"} {
    lassign $box x0 y0 x1 y1
    set box [list $y0 $x0 $y1 $x1]
    set holes [lmap hole $holes { lassign $hole a b c d; list $b $a $d $c }]
  }
  lassign $box x0 y0 x1 y1
  set cuts [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} { lappend cuts $x }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole a b c d
      if {$a < $right && $c > $left} { lappend spans [list $b $d] }
    }
    set free {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $bottom} { lappend free [list $bottom $low] }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} { lappend free [list $bottom $y1] }
    # neighbouring slabs with the same free spans are merged
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab left right free
    foreach span $free {
      if {$axis eq "y"} {
        lappend rects [list [lindex $span 0] $left [lindex $span 1] $right]
      } else {
        lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
      }
    }
  }
  return $rects
}

proc cover {box holes} {
  set along_x [slab_cover $box $holes x]
  set along_y [slab_cover $box $holes y]
  return [expr {[llength $along_y] < [llength $along_x] ? $along_y : $along_x}]
}

# Six taps a rail on TopMetal2, on the edge pairs at the tap fractions of the die width, each
# a square of the strap width. The same rule places the sign-off sources in pdn.tcl.
proc supply_taps {net} {
  global tap_fractions
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    fail "$net has no TopMetal2 straps"
  }
  set straps [lsort -integer -index 1 $straps]
  set width [[$block getDieArea] dx]
  set taps {}
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap x0 y0 x1 y1
    set half [expr {($y1 - $y0) / 2}]
    foreach fraction $tap_fractions {
      set x [expr {round($fraction * $width / $grid) * $grid}]
      lappend taps [list [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
    }
  }
  return [list $straps $taps]
}

proc grow {box amount} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

if {$step eq "abstract"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # The signal pins are taken as write_abstract_lef gives them. Its supply pins are the whole
  # TopMetal2 straps and its obstruction stops at the last shape below the north edge, so both
  # are written again below.
  set raw $views_dir/.$design.abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set lines [split [read_text $raw] \n]
  file delete $raw
  set head {}
  set pins {}
  set pin {}
  set signal_pins 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin [list $line]
      continue
    }
    if {[llength $pin]} {
      lappend pin $line
      if {$line eq "  END $name"} {
        if {![regexp {USE (POWER|GROUND) ;} [join $pin \n]]} {
          lappend pins {*}$pin
          incr signal_pins
        }
        set pin {}
      }
      continue
    }
    if {[string match "  OBS*" $line]} break
    if {![llength $pins]} {
      lappend head $line
    }
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
  }
  if {$signal_pins != $signal_ports || ![regexp {SIZE} [join $head]]} {
    fail "write_abstract_lef gave $signal_pins signal pins for $signal_ports ports"
  }

  set lef $head
  lappend lef {*}$pins
  set holes [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set spacing [[$box getTechLayer] getSpacing]
        dict lappend holes $layer [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $spacing]
      }
    }
  }

  # supply pins at the taps, one port a tap
  set strap_cover {}
  set top_spacing [[$tech findLayer TopMetal2] getSpacing]
  foreach net {VDD VSS} use {POWER GROUND} {
    lassign [supply_taps $net] straps taps
    lappend lef "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;"
    foreach tap $taps {
      lappend lef "    PORT" "      LAYER TopMetal2 ;" "        [lef_rect $tap]" "    END"
    }
    lappend lef "  END $net"
    set tap_holes [lmap tap $taps { grow $tap $top_spacing }]
    foreach strap $straps {
      lappend strap_cover {*}[cover $strap $tap_holes]
    }
  }

  # Every signal layer is blocked over the whole die, with a spacing around each pin so that
  # the pins can be reached from outside. TopMetal2 is blocked only where the straps run.
  lappend lef "  OBS"
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {$name eq "TopMetal2"} {
      set rects $strap_cover
    } else {
      set rects [cover $die_box [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]]
    }
    lappend lef "    LAYER $name ;"
    foreach rect $rects {
      lappend lef "     [lef_rect $rect]"
    }
  }
  lappend lef "  END" "END $design" "END LIBRARY" ""
  write_text $views_dir/$design.lef [join $lef \n]
  puts "LEF: $signal_pins signal pins, six taps a rail, [llength $strap_cover] TopMetal2 blockages"

  # One netlist has every cell and its supply pins, the other the logic alone. Physical-only
  # cells are the antenna diodes and the cells without a signal pin (fill, decaps).
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [llength [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
      }]]
      if {[$master getType] eq "CORE_ANTENNACELL" || [$master getType] eq "CORE_SPACER" || !$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
  write_verilog -remove_cells $physical $views_dir/$design.v
  puts "netlists: $design.v without [join $physical {, }]"
}

# One mode's constraints as OpenSTA writes them after reading the mode's SDC on the block.
# Port delays that the SDC gives against a register's clock arrival (-reference_pin) cannot be
# read with the block's Liberty, so they are written against the clock at its port, with that
# register's arrival added. That is the slow corner's arrival for -max and the fast corner's for
# -min, where setup and hold are closed. At the other corners the input budgets come out
# tighter and the output budgets looser, by the spread of that arrival between the corners.
if {$step eq "sdc"} {
  set mode [setting VIEWS_MODE func]
  read_corner_views {slow fast}
  read_db $database
  read_spef -corner slow [corner_spef slow]
  read_spef -corner fast [corner_spef fast]
  set ::clock_tree_built 1
  read_checked_sdc constraints/$mode.sdc
  set raw $views_dir/.${design}_$mode.sdc
  write_sdc -no_timestamp $raw
  set lines [split [read_text $raw] \n]
  file delete $raw

  set out {}
  set moved 0
  foreach line $lines {
    if {![string match "*-reference_pin*" $line]} {
      lappend out $line
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$} \
          $line -> command value options reference ports]} {
      fail "cannot read '$line' of the written SDC"
    }
    set sides [regexp -all -inline {(?:^| )-(?:min|max)(?= |$)} $options]
    set sides [lmap side $sides { string trim $side }]
    regsub -all {(?:^| )-(?:min|max)(?= |$)} $options {} options
    set options [string trim $options]
    if {![llength $sides]} { set sides {-min -max} }
    foreach side $sides {
      set arrival [get_property [get_pins $reference] [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend out [format "%s %.4f %s %s %s" $command $delay $options $side $ports]
    }
    incr moved
  }
  set text [join $out \n]
  if {[regexp {get_(pins|cells|nets)} $text]} {
    fail "the $mode SDC still names objects inside the block"
  }
  write_text $views_dir/${design}_$mode.sdc $text
  puts "SDC $mode: $moved port delays moved from a register's clock arrival to the clock port"
}

# One corner's timing model of the routed block, each corner in a session of its own, since
# with several corners loaded every model gets the slow corner's delays. The SDC is read
# without port drivers and loads, and without derates. write_timing_model counts the clock
# ports' driving cell into every arc, and once the timing has been found with the output loads
# its clock-to-output tables keep them, so that a load counts twice (46 ps on
# host_tx_symbol[40] at slow).
if {$step eq "liberty"} {
  set corner [setting VIEWS_CORNER slow]
  if {![dict exists $corners $corner]} {
    fail "no corner '$corner' in the settings"
  }
  read_views $corner
  read_db $database
  read_spef [corner_spef $corner]
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_load} {
    rename ::$command ::views_$command
    proc ::$command {args} {}
  }
  read_checked_sdc constraints/func.sdc
  foreach command {set_driving_cell set_load} {
    rename ::$command {}
    rename ::views_$command ::$command
  }
  unset_timing_derate
  set raw $views_dir/.${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $raw
  set text [read_text $raw]
  file delete $raw

  # OpenSTA writes the area without its semicolon and the supplies as plain inputs. The area
  # becomes the die's, and VDD and VSS become supply pins at the corner's voltage.
  set die [[ord::get_db_block] getDieArea]
  set area [format %.3f [expr {[to_um [$die dx]] * [to_um [$die dy]]}]]
  if {![regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $area ;\n" text]} {
    fail "the $corner model has no area line"
  }
  if {![regexp {nom_voltage *: *([0-9.]+);} $text -> voltage]} {
    fail "the $corner model has no nominal voltage"
  }
  set supplies [dict create VDD primary_power VSS primary_ground]
  dict for {net type} $supplies {
    set pg "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
    if {![regsub "pin\\(\"$net\"\\) \\{\[^{}\]*\\}" $text $pg text]} {
      fail "the $corner model has no pin $net"
    }
  }
  regsub {(nom_voltage *: *[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
  write_text $views_dir/${design}_$corner.lib $text
  puts "Liberty $corner: $design at $voltage V, [regexp -all {\n    pin\(} $text] signal pins"
}
