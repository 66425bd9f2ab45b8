# Path class table

lassign $argv paths_dir def_file spef_dir
set sessions [lrange $argv 3 end]

# Read the results of every session
set rows {}
foreach session $sessions {
  set result_file $paths_dir/$session.tsv
  if {![file readable $result_file]} {
    puts "paths: FAIL missing $result_file"
    exit 1
  }
  set handle [open $result_file]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 8} {
      puts "paths: FAIL cannot read the line '$line' of $result_file"
      exit 1
    }
    lappend rows $fields
  }
  close $handle
}

# Write one table per check
set table [open $paths_dir/path_classes.rst.next w]
set log [open $paths_dir/path_classes.log.next w]
puts $log "layout $def_file"
puts $log "parasitics $spef_dir"
foreach {corner check_name title} {SS setup "Setup at SS" FF hold "Hold at FF"} {
  puts $table ".. list-table:: $title, on $def_file with $spef_dir/$corner.spef"
  puts $table "   :header-rows: 1\n"
  foreach heading {Class Mode "Slack (ps)" Startpoint Endpoint Note} {
    puts $table [expr {$heading eq "Class" ? "   * - $heading" : "     - $heading"}]
  }
  set count 0
  foreach row $rows {
    lassign $row row_corner mode row_check name slack start end estimate
    if {$row_corner ne $corner || $row_check ne $check_name} {
      continue
    }
    incr count
    set note [expr {$estimate ? "estimate, typical SRAM view derated 10%" : ""}]
    if {$mode eq "func" && [string match */SI $end]} {
      set note "scan input, checked in every mode"
    }
    if {$slack eq "cut"} {
      set note "no hold check, cut by the constraints"
      set cells [list $name $mode - - - $note]
    } else {
      set cells [list $name $mode $slack "``$start``" "``$end``" $note]
    }
    puts $table "   * - [lindex $cells 0]"
    foreach cell [lrange $cells 1 end] {
      puts $table [string trimright "     - $cell"]
    }
    puts $log [format "%-5s %-4s %-5s %-38s %8s  %s -> %s  %s" $check_name $corner $mode $name $slack $start $end $note]
  }
  if {$count == 0} {
    puts "paths: FAIL no $check_name results at $corner"
    exit 1
  }
  puts $table ""
}
close $table
close $log

file rename -force $paths_dir/path_classes.rst.next $paths_dir/path_classes.rst
file rename -force $paths_dir/path_classes.log.next $paths_dir/path_classes.log
puts "paths: table in $paths_dir/path_classes.rst, log in $paths_dir/path_classes.log"
