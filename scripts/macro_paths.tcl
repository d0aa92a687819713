# Macro read paths of the routed database, one path group per macro, run from the project root

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Inputs from the environment. Setup is timed at the slow corner and hold at the fast one, each
# in a session of its own, since several corners in one session mix their latencies.
set database [setting MACRO_DB build/flow/6_final.odb]
set parasitics [dict create \
  setup [setting MACRO_SLOW_SPEF build/flow/6_final_slow.spef] \
  hold [setting MACRO_FAST_SPEF build/flow/6_final_fast.spef]]
set report_dir [setting MACRO_REPORT_DIR build/flow/reports]
set period [setting MACRO_PERIOD_NS ""]

proc stop {message} {
  puts "macro paths: FAIL ($message)"
  exit 1
}

foreach file [list $database {*}[dict values $parasitics]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

file mkdir $report_dir

# Driver: one child session a check, then the table and the verdict over both.
if {![info exists ::env(MACRO_CHECK)]} {
  foreach check {setup hold} {
    file delete -force $report_dir/macro_paths_$check.txt
  }
  foreach check {setup hold} {
    set ::env(MACRO_CHECK) $check
    if {[catch {exec [info nameofexecutable] -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
      stop "the $check session did not finish"
    }
  }

  set groups [dict create]
  foreach check {setup hold} {
    set file $report_dir/macro_paths_$check.txt
    if {![file isfile $file]} {
      stop "the $check session wrote no $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      if {[llength $line] != 4 || ![string is integer [lindex $line 2]] ||
          ([lindex $line 1] ne "none" && ![string is double [lindex $line 1]])} {
        stop "$file: cannot read '$line'"
      }
      lassign $line name slack count endpoint
      dict set groups $name $check [list $slack $count $endpoint]
    }
  }
  if {![dict size $groups]} {
    stop "no macro groups were timed"
  }

  puts [format "\n%-22s %12s %6s %12s %6s" macro "setup (ns)" paths "hold (ns)" paths]
  puts [format "%-22s %12s %6s %12s %6s" "" slow "" fast ""]
  set misses {}
  set worst [dict create setup "" hold ""]
  dict for {name results} $groups {
    set row [list $name]
    foreach check {setup hold} {
      if {![dict exists $results $check]} {
        lappend misses "$name not timed for $check"
        lappend row - 0
        continue
      }
      lassign [dict get $results $check] slack count endpoint
      lappend row $slack $count
      if {$slack eq "none" || !$count} {
        lappend misses "$name has no $check path"
      } elseif {$slack < 0} {
        lappend misses [format "%s negative %s slack %.3f ns at %s" $name $check $slack $endpoint]
      }
      if {$slack ne "none" && ([dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $slack $name]
      }
    }
    puts [format "%-22s %12s %6s %12s %6s" {*}$row]
  }
  puts ""
  if {[llength $misses]} {
    puts "macro paths: FAIL ([llength $misses] misses: [join [lrange $misses 0 5] {; }])"
    exit 1
  }
  puts [format "macro paths: PASS, %d groups, worst setup %.3f ns (%s), worst hold %.3f ns (%s)" [dict size $groups] \
    {*}[dict get $worst setup] {*}[dict get $worst hold]]
  exit 0
}

# One check: setup at the slow corner or hold at the fast one.
set check $::env(MACRO_CHECK)
set corner [dict get {setup slow hold fast} $check]
set delay [dict get {setup max hold min} $check]
read_views $corner
read_db $database
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
if {$period ne ""} {
  create_clock -name core_clk -period $period [get_ports core_clk]
}
read_spef [dict get $parasitics $check]
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "$check: no parasitic annotation report for [dict get $parasitics $check]"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  dict set unannotated [string trim $line] 1
}

# groups: from a macro's clock pins through its read data
set macros [macro_instances]
if {![llength $macros]} {
  stop "$check: no macros in $database"
}
set names {}
foreach inst $macros {
  set name [$inst getName]
  set clock_pins [get_pins -quiet $name/?_CLK]
  set data_pins [get_pins -quiet $name/*DOUT*]
  if {![llength $clock_pins] || ![llength $data_pins]} {
    stop "$check: $name has [llength $clock_pins] clock pins and [llength $data_pins] DOUT pins"
  }
  foreach pin $data_pins {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      stop "$check: [get_full_name $pin] has no parasitics"
    }
  }
  group_path -name $name -from $clock_pins -through $data_pins
  lappend names $name
}

set results {}
set report $report_dir/macro_paths_$check.rpt
file delete -force $report
foreach name $names {
  set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend results [list $name none 0 -]
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  set slack [format %.3f [get_property $worst slack]]
  lappend results [list $name $slack [llength $paths] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_group $name -path_delay $delay -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $report
}

set channel [open $report_dir/macro_paths_$check.txt w]
foreach result $results {
  puts $channel $result
}
close $channel
puts "macro paths: $check at the $corner corner, [llength $results] groups timed (paths in $report)"
