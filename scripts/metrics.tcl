# Layout and latency figures

source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set log_file $::env(CHECK_LOG)

# Choose what to judge
# The outline is sized on the floorplan (synthesized cells, taps and macros at
# 53%), so utilization and aspect are judged there. Repair, the clock tree and
# hold buffers fill the core further, and the final figure is only reported.
set scope all
if {[info exists ::env(METRICS_SCOPE)]} {
  set scope $::env(METRICS_SCOPE)
}
if {$scope ni {all outline layout}} {
  puts "metrics: FAIL unknown scope $scope"
  exit 1
}
set judged 0
set slvt_limit 28.0
set target_aspect 1.6

# Outline targets of a derivative
# A derivative sized on a routed layout is judged on its own routed layout, and gives its targets here.
proc target {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set target_utilization [target METRICS_UTILIZATION 53.0]
set utilization_tolerance [target METRICS_UTILIZATION_TOLERANCE 1.0]
set aspect_tolerance [target METRICS_ASPECT_TOLERANCE 0.02]
set latency_limit 8
set failures 0

proc judge {passed name text} {
  global failures judged scope
  set outline_figures {utilization aspect}
  if {($scope eq "outline" && $name ni $outline_figures) || ($scope eq "layout" && $name in $outline_figures)} {
    puts "metrics: report $name $text"
    return
  }
  incr judged
  if {$passed} {
    puts "metrics: PASS $name $text"
  } else {
    incr failures
    puts "metrics: FAIL $name $text"
  }
}

set inputs [list $def_file]
if {$scope ne "outline"} {
  lappend inputs $log_file
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "metrics: FAIL cannot read $path"
    exit 1
  }
}

# Read the layout
puts "metrics: reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and area
# Taps count toward utilization but not toward the cell count. Fill and decap
# count toward neither.
set cells 0
set slvt_cells 0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "metrics: FAIL no standard cells in $def_file"
  exit 1
}

# SLVT share
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] slvt_share \
    [format "%.1f%%, %d of %d cells (at most %.0f%%)" $slvt_share $slvt_cells $cells $slvt_limit]

# Utilization and aspect of the core
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of a core of %.2f x %.2f um (%.0f%% within %.0f point)" $utilization $core_width $core_height \
    $target_utilization $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] aspect \
    [format "%.3f, die %.2f x %.2f um (%.1f within %.0f%%)" $aspect [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}] $target_aspect [expr {100 * $aspect_tolerance}]]

# Latency from the workload log
if {$scope ne "outline"} {
  set handle [open $log_file]
  set latency ""
  while {[gets $handle line] >= 0} {
    regexp {^FIGURE latency_cycles (\d+)\s*$} $line -> latency
  }
  close $handle
  if {$latency eq ""} {
    judge 0 latency "no FIGURE latency_cycles line in $log_file"
  } else {
    judge [expr {$latency > 0 && $latency <= $latency_limit}] latency "$latency cycles (at most $latency_limit)"
  }
}

if {$failures > 0} {
  puts "metrics: FAIL $failures of $judged figures missed"
  exit 1
}
puts "metrics: PASS $judged figures"
