# Clock tree of a layout

source [file join [file dirname [info script]] clock_trace.tcl]

set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "build/final/itic.def"}]
set tree_file [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : ""}]
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk pclk"}]

proc fail {text} {
  puts "clock tree: FAIL $text"
  exit 1
}

# Check the inputs
if {$tree_file eq ""} {
  fail "no output file given in CLOCK_TREE"
}
foreach path [list $def_file flow/settings.tcl flow/spare_settings.tcl] {
  if {![file exists $path]} {
    fail "missing $path"
  }
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
source flow/settings.tcl
source flow/spare_settings.tcl
foreach path [concat $tech_lef $cell_lefs $macro_lefs] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the layout
# A DEF that the reader rejects ends the run here with its own message, so that
# make sees a failure and not a half-read block.
puts "clock tree: reading $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  fail "cannot read $def_file ([lindex [split $message "\n"] 0])"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "cannot read $def_file: no block"
}
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {rect} {
  global micron
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
    [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]]
}

proc center {rect} {
  global micron
  return [format "%.3f %.3f" [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $micron}] \
    [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $micron}]]
}

# Walk each clock net from its port
# Buffers and inverters pass the clock from A to Y and clock gates from CLK to
# GCLK. Flop CLK pins and SRAM clk pins end the walk. Any other pin on a clock
# net is counted and left out of the tree.
set cell_lines {}
set link_lines {}
set other_pins {}
array set reached {}
set failures 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock tree: FAIL no port $port with a net"
    incr failures
    continue
  }
  set port_at [center [$bterm getBBox]]
  lappend cell_lines "cell port $port 0 $port_at"
  set counts [dict create buffer 0 gate 0 register 0 sram 0]
  set deepest 0
  set frontier [list [list [$bterm getNet] 0 $port_at]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level driver_at
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[is_clock_gate $master_name] && $pin eq "CLK"} {
          set kind gate
          set output GCLK
        } elseif {[is_clock_buffer $master_name] && $pin eq "A"} {
          set kind buffer
          set output Y
        } elseif {[is_flop $master_name] && $pin eq "CLK"} {
          set kind register
        } elseif {[$master isBlock] && $pin eq "clk"} {
          set kind sram
        } else {
          lappend other_pins "$name/$pin"
          continue
        }

        # Place an SRAM load at its clk pin, since the macros are 42 um tall
        set load_at [center [$inst getBBox]]
        if {$kind eq "sram"} {
          set load_at [center [$iterm getBBox]]
        }
        if {[info exists reached($name)]} {
          puts "clock tree: FAIL $name is reached twice, the second time from $port"
          incr failures
          continue
        }
        set reached($name) $port
        dict incr counts $kind
        lappend link_lines "link $level $driver_at $load_at $kind"
        if {$output eq ""} {
          continue
        }
        set load_level [expr {$level + 1}]
        set deepest [expr {max($deepest, $load_level)}]
        lappend cell_lines "cell $kind $name $load_level $load_at"
        set output_iterm [$inst findITerm $output]
        if {$output_iterm ne "NULL" && [$output_iterm getNet] ne "NULL"} {
          lappend next [list [$output_iterm getNet] $load_level $load_at]
        }
      }
    }
    set frontier $next
  }
  puts [format "clock tree: %s reaches %d register and %d SRAM clock pins through %d buffers and %d clock gates, at most %d cells deep" \
    $port [dict get $counts register] [dict get $counts sram] [dict get $counts buffer] [dict get $counts gate] $deepest]
}
if {[llength $other_pins]} {
  puts "clock tree: [llength $other_pins] other pins on the clock nets are left out, such as [lindex $other_pins 0]"
}

# Find the clock pins that the walk missed
# An unused spare flop takes its clock from a tie cell and does not count.
set missed {}
set spares_left 0
set sram_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend sram_boxes "sram [$inst getName] [microns [$inst getBBox]]"
    set pin clk
  } elseif {[is_flop $master_name]} {
    set pin CLK
  } else {
    continue
  }
  set name [$inst getName]
  if {[info exists reached($name)]} {
    continue
  }
  if {[llength [spare_name $name]]} {
    set net [[$inst findITerm $pin] getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
    }
    if {$driver ne "" && [$driver getName] eq $spare_tie_cell} {
      incr spares_left
      continue
    }
  }
  lappend missed "$name/$pin"
}
if {$spares_left} {
  puts "clock tree: $spares_left unused spare flops on tie cells are left out"
}
foreach pin [lrange $missed 0 9] {
  puts "clock tree: FAIL clock pin $pin is not reached from [join $clock_ports " or "]"
}
if {[llength $missed] > 10} {
  puts "clock tree: FAIL [expr {[llength $missed] - 10}] more clock pins are not reached"
}
incr failures [llength $missed]

# Refuse a tree without loads
set loads [llength [lsearch -all -regexp $link_lines { (register|sram)$}]]
if {!$loads} {
  puts "clock tree: FAIL empty tree, no register or SRAM clock pin is reached"
  incr failures
}
if {$failures} {
  fail "$failures problems, no tree written"
}

# Write the tree
file mkdir [file dirname $tree_file]
set out [open $tree_file w]
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"
foreach line [concat $sram_boxes $cell_lines $link_lines] {
  puts $out $line
}
close $out
puts "clock tree: wrote $tree_file, [llength $cell_lines] cells and [llength $link_lines] connections, $loads of them to clock pins"
