# Extracted timing of the routed block in one mode at one corner, run from the project root

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl

# inputs
foreach name {TIMING_DB TIMING_SPEF TIMING_MODE TIMING_CORNER TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(TIMING_DB)
set parasitics $::env(TIMING_SPEF)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set constraints constraints/$mode.sdc

# A failed session must not leave the report of an earlier one behind.
file delete -force $out

foreach file [list $database $parasitics] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
if {![file isfile $constraints]} {
  fail "mode $mode has no constraints ($constraints is missing)"
}
if {![dict exists $corners $corner]} {
  fail "unknown corner '$corner', not one of [join [dict keys $corners] {, }]"
}

# The parasitics are read before the SDC on purpose. The port budgets count from the mean
# clock arrival at the registers, and the SDC picks the register for that mean as it is read,
# so the tree's latencies must be extracted by then.
read_views $corner
read_db $database
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read $parasitics: $message"
}
set ::clock_tree_built 1
read_checked_sdc $constraints
set_propagated_clock [all_clocks]

proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "$args: $message"
  }
  # Tool messages given during a search end up in the text. They go back to the log.
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\[(INFO|WARNING|ERROR) } $line]} {
      puts $line
    } else {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

proc figure {pattern args} {
  set text [report_text {*}$args]
  if {![regexp -line $pattern $text -> value]} {
    fail "cannot read a figure from '$args': [string trim $text]"
  }
  return $value
}

# Every driver whose net reaches another pin must have parasitics. A driver without a load has
# no wire to extract.
set annotation [split [report_text report_parasitic_annotation -report_unannotated] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  fail "cannot read the parasitic annotation of $parasitics"
}
set block [ord::get_db_block]
set bare {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] drivers with a load have no parasitics in $parasitics, such as [join [lrange $bare 0 4] {, }]"
}

set lines [list \
  [format "%-18s %s" mode $mode] \
  [format "%-18s %s" corner $corner] \
  [format "%-18s %s" database $database] \
  [format "%-18s %s" parasitics $parasitics] \
  [format "%-18s %s" constraints $constraints] \
  [format "%-18s %s" unannotated "$unannotated drivers"] \
  ""]
set paths {}

# figures and worst path of each check
foreach check {setup hold} delay {max min} {
  set wns [figure "^worst slack $delay (-?\\d+\\.\\d+)\$" report_worst_slack -$delay -digits 3]
  set tns [figure "^tns $delay (-?\\d+\\.\\d+)\$" report_tns -$delay -digits 3]
  set violations [sta::endpoint_violation_count $delay]
  if {![string is integer -strict $violations]} {
    fail "cannot read the count of $check violations: '$violations'"
  }

  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$mode at $corner has no $check paths"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {abs([get_property $worst slack] - $wns) > 0.0015} {
    fail "the worst $check path has [get_property $worst slack] ns of slack, but the $check WNS is $wns ns"
  }
  set startpoint [get_property $worst startpoint]
  set endpoint [get_property $worst endpoint]

  # The worst path alone is reported by its two ends, since report_checks gives one path a group.
  set path [report_text report_checks -path_delay $delay -from $startpoint -to $endpoint \
    -format full -digits 3 -fields {slew cap fanout}]
  if {[regexp -all {Startpoint:} $path] != 1 || ![regexp -line {^\s+(-?\d+\.\d+)\s+slack } $path -> slack]
      || abs($slack - $wns) > 0.0015} {
    fail "the report of the worst $check path does not match its WNS of $wns ns:\n$path"
  }

  lappend lines \
    [format "%-18s %s ns" "$check WNS" $wns] \
    [format "%-18s %s ns" "$check TNS" $tns] \
    [format "%-18s %s endpoints" "$check violations" $violations] \
    [format "%-18s %s" "$check endpoint" [get_full_name $endpoint]] \
    [format "%-18s %s" "$check startpoint" [get_full_name $startpoint]] \
    ""
  lappend paths "Worst $check path" "" [string trim $path \n] ""
}

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel [join [list {*}$lines {*}$paths] \n]
close $channel
puts "timing report: $mode at $corner written to $out"
