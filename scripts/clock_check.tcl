# Clock insertion, port register skew and clock pin slew at one corner

source scripts/read_libraries.tcl

set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set spef_file $::env(CLOCK_SPEF)
set failures 0

proc judge {passed text} {
  global failures corner
  if {$passed} {
    puts "clock: PASS $corner $text"
  } else {
    incr failures
    puts "clock: FAIL $corner $text"
  }
}

# Check the inputs
foreach path [list $def_file $spef_file] {
  if {![file readable $path]} {
    puts "clock: FAIL cannot read $path"
    exit 1
  }
}

# Read the routed block and its parasitics
# The kit has one set of RC rules, so the parasitics of one corner serve every corner.
puts "clock: reading $def_file and $spef_file at corner $corner"
read_library_lefs
read_def $def_file
read_corner_liberty $corner
read_spef $spef_file
set_cmd_units -time ps -capacitance fF

# Propagate both clocks from an ideal edge at the pins
create_clock -name clk -period 889 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_propagated_clock [all_clocks]

# Collect the flop clock pins of each clock
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Measure the insertion of every flop
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "clock: FAIL no flop is clocked by $clock"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set insertion_mean [mean $arrivals]
  set text [format "%s insertion over %d flops: min %.1f, mean %.1f, max %.1f ps" $clock [llength $arrivals] \
    [lindex $sorted 0] $insertion_mean [lindex $sorted end]]
  if {$clock eq "clk" && [info exists ::env(CLOCK_INSERTION_LIMIT_PS)] && $::env(CLOCK_INSERTION_LIMIT_PS) ne ""} {
    judge [expr {$insertion_mean <= $::env(CLOCK_INSERTION_LIMIT_PS)}] \
      "$text (mean at most $::env(CLOCK_INSERTION_LIMIT_PS) ps)"
  } else {
    puts "clock: report $corner $text"
  }
}

# Find the port registers
# A port register takes a data port into its D pin, or drives a data port from its output, through logic alone.
# Clocks, resets and scan ports are left out.
set block [ord::get_db_block]
proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}
set port_instances {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|scan_in.*|scan_out.*|VDD|VSS)$} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set wave [list [$bterm getNet]]
  set seen {}
  while {[llength $wave]} {
    set next {}
    foreach net $wave {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {[$bterm getIoType] eq "INPUT"} {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[is_flop $inst]} {
            if {$pin_name eq "D"} {
              dict set port_instances [$inst getName] 1
            }
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          if {![$iterm isOutputSignal]} {
            continue
          }
          if {[is_flop $inst]} {
            dict set port_instances [$inst getName] 1
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set wave $next
  }
}
puts "clock: [dict size $port_instances] port registers"

# Measure the port register skew about the mean of each clock
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    if {[dict exists $port_instances [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    puts "clock: FAIL no port register of $clock"
    exit 1
  }
  set port_mean [mean [lmap entry $arrivals {lindex $entry 0}]]
  set worst [lindex $arrivals 0]
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $port_mean) > abs([lindex $worst 0] - $port_mean)} {
      set worst $entry
    }
  }
  set skew [expr {abs([lindex $worst 0] - $port_mean)}]
  judge [expr {$skew <= $skew_limit}] [format "%s port register skew %.1f ps over %d registers about their\
mean of %.1f ps, at %s (at most %.1f ps)" $clock $skew [llength $arrivals] $port_mean [lindex $worst 1] $skew_limit]
}

# Measure the slew at every clock pin of a flop or clock gate
# The SRAM clock pins are reported apart, since their own Liberty limits them.
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set worst_slew 0.0
set worst_pin ""
set sram_slew 0.0
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      set sram_slew [expr {max($sram_slew, $slew)}]
    } elseif {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $gate]/CLK]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
judge [expr {$worst_slew <= $slew_limit}] [format "largest clock pin slew %.1f ps at %s (at most %.1f ps)" \
  $worst_slew $worst_pin $slew_limit]
puts [format "clock: report %s largest SRAM clock pin slew %.1f ps" $corner $sram_slew]

if {$failures} {
  puts "clock: FAIL $corner $failures figures over their limits"
  exit 1
}
puts "clock: PASS $corner"
