# Scan chain stitch

# Collect scan flops by clock
# Chains 0 to 14 share the clk flops and chain 15 holds the pclk flops. No chain
# crosses between the clocks, and none needs a lockup latch.
proc scan_flops_of {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set fast_flops [scan_flops_of clk]
set slow_flops [scan_flops_of pclk]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
if {[llength $fast_flops] + [llength $slow_flops] != $scan_flop_count} {
  error "scan: [llength $fast_flops] clk and [llength $slow_flops] pclk flops, but $scan_flop_count scan flops"
}

# Find the first stages of synchronizers
# A first stage samples a port or a flop of the other clock, through at most one
# buffer or inverter. No chain may end on one.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [list inst [$driver getInst]]
    }
  }
  return {}
}
proc first_stage {inst own_clock_flops} {
  set driver [driver_of [$inst findITerm D]]
  if {[lindex $driver 0] eq "inst"} {
    set source [lindex $driver 1]
    if {[regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      set driver [driver_of [$source findITerm A]]
    }
  }
  switch [lindex $driver 0] {
    port { return 1 }
    inst {
      set source [lindex $driver 1]
      if {[string match SDFH* [[$source getMaster] getName]] && ![dict exists $own_clock_flops $source]} {
        return 1
      }
    }
  }
  return 0
}

# Order a group of flops
# The chain runs south along the west half of its stripe and back north along the
# east half, so both of its ends lie toward the scan pins on the north edge.
proc chain_order {flops} {
  set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set south [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} $west]
  set north [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $east]
  return [concat $south $north]
}

# Move a synchronizer off the end of a chain
proc safe_end {chain own_clock_flops} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![first_stage $inst $own_clock_flops]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}

# Split the clk flops into stripes of equal count
set fast_lookup {}
foreach inst $fast_flops {
  dict set fast_lookup $inst 1
}
set slow_lookup {}
foreach inst $slow_flops {
  dict set slow_lookup $inst 1
}
set fast_chains [expr {$scan_chains - 1}]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $fast_flops]
set chains {}
for {set i 0} {$i < $fast_chains} {incr i} {
  set first [expr {$i * [llength $by_x] / $fast_chains}]
  set last [expr {($i + 1) * [llength $by_x] / $fast_chains - 1}]
  lappend chains [safe_end [chain_order [lrange $by_x $first $last]] $fast_lookup]
}
lappend chains [safe_end [chain_order $slow_flops] $slow_lookup]

# Stitch
# Every link inverts, because SDFH has only QN.
set report [open $out_dir/scan_chains.txt w]
puts $report "chain\tposition\tinstance\tclock"
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set clock [expr {$i == $scan_chain_slow ? "pclk" : "clk"}]
  set scan_in_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $scan_in_net
  }
  set previous $scan_in_net
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$i\t$position\t[$inst getName]\t$clock"
    incr position
  }

  # Move scan_out off its tie cell and onto the last flop
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied_net [$port getNet]
  $port connect $previous
  if {$tied_net ne "NULL"} {
    foreach iterm [$tied_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIELO* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
  }
  puts "scan: chain $i has [llength $chain] $clock flops"
}
close $report
