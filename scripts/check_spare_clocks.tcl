# Unclocked spare flops

source [file join [file dirname [info script]] clock_trace.tcl]
source flow/settings.tcl
source flow/spare_settings.tcl

set checks_log $::env(CHECK_LOG)
set setup_report $::env(CHECK_SETUP_REPORT)
set def_file $::env(CHECK_DEF)

proc finish {verdict text} {
  puts "spare clocks: $verdict $text"
  exit [expr {$verdict ne "PASS"}]
}

foreach path [list $checks_log $setup_report $def_file] {
  if {![file readable $path]} {
    finish FAIL "cannot read $path"
  }
}

# Read the verdict of the placed checks
# Only a finished run counts, and its one failure may be the count of unclocked register pins.
set log [open $checks_log]
set lines [split [read $log] "\n"]
close $log
if {[lsearch -exact $lines "check: all placed design checks pass"] >= 0} {
  finish PASS "the placed checks pass, no register pin is unclocked"
}
if {[lsearch -regexp $lines {^check: \d+ checks failed$}] < 0} {
  finish FAIL "the placed checks ended without a verdict"
}
set unclocked_count ""
foreach line [lsearch -all -inline -glob $lines "check: FAIL *"] {
  if {![regexp {^check: FAIL check_setup: There are (\d+) unclocked register/latch pins\.$} $line -> unclocked_count]} {
    puts "spare clocks: $line"
    finish FAIL "the placed checks failed on more than unclocked register pins"
  }
}
if {$unclocked_count eq ""} {
  finish FAIL "the placed checks failed with no failure listed"
}

# List the unclocked pins
set report [open $setup_report]
set pins {}
set listing 0
foreach line [split [read $report] "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    set listing [string match "*unclocked register/latch pins*" $message]
  } elseif {$listing && [regexp {^  (\S+)$} $line -> pin]} {
    lappend pins $pin
  }
}
close $report
if {[llength $pins] != $unclocked_count} {
  finish FAIL "the report lists [llength $pins] unclocked pins, the checks counted $unclocked_count"
}

# Read the placed design
puts "spare clocks: reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]

# Check each pin
# It must be the clock pin of an unused spare flop, on a net that a tie cell of the flop's own cluster drives.
set flop_cells [spare_flop_cells]
set problems {}
foreach pin $pins {
  if {![regexp {^(.+)/([^/]+)$} $pin -> name pin_name]} {
    lappend problems "$pin is no instance pin"
    continue
  }
  set inst [$block findInst [string map {\\ ""} $name]]
  set spare [spare_name $name]
  if {$inst eq "NULL" || ![llength $spare]} {
    lappend problems "$pin is no spare's pin"
    continue
  }
  lassign $spare cluster type
  if {![dict exists $flop_cells $type] || [[$inst getMaster] getName] ne [dict get $flop_cells $type] || $pin_name ne "CLK"} {
    lappend problems "$pin is no clock pin of a spare flop"
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set tie ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$tie eq "" || [spare_name [$tie getName]] ne [list $cluster $spare_tie_type] || [[$tie getMaster] getName] ne $spare_tie_cell} {
    lappend problems "$pin is not on a tie cell of cluster $cluster"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      lappend problems "$pin belongs to a spare flop in use"
    }
  }
}
foreach problem [lrange $problems 0 9] {
  puts "spare clocks: $problem"
}
if {[llength $problems]} {
  finish FAIL "[llength $problems] of $unclocked_count unclocked pins are not tied clock pins of unused spare flops"
}
finish PASS "each of the $unclocked_count unclocked register pins is the tied clock pin of an unused spare flop"
