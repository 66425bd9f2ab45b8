# Scan chain judgement

source [file join [file dirname [info script]] clock_trace.tcl]
source flow/settings.tcl

set netlist_file $::env(CHECK_NETLIST)
set log_file $::env(CHECK_LOG)
set reference_file [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
set clk_chains 15
set chain_count 16
set failures {}
set spare_clock [dict create]

proc fail {message} {
  global failures
  lappend failures $message
  puts "scan: FAIL $message"
}
proc finish {summary} {
  global failures
  if {[llength $failures] == 0} {
    puts "scan: PASS $summary"
    exit 0
  }
  puts "scan: FAIL [llength $failures] problems, $summary"
  exit 1
}

foreach path [concat $netlist_file $log_file flow/spare_settings.tcl $reference_file] {
  if {![file readable $path]} {
    puts "scan: FAIL cannot read $path"
    exit 1
  }
}
source flow/spare_settings.tcl

# Read the netlist
suppress_message ORD 2011
puts "scan: reading $netlist_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $netlist_file
link_design itic
set block [ord::get_db_block]

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tie cell that drives a net, or empty
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Whether a spare is in use
# A spare is in use once one of its outputs drives logic or a port.
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [reaches_logic [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# Count the flops of each clock
# Spare flops are set apart by name. One in use is a functional flop as well, and
# both kinds are checked on their own below.
set counts [dict create clk 0 pclk 0]
set plain_flops 0
set spare_flop_cells [spare_flop_cells]
set spare_flops {}
set used_spare_flops {}
set functional_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set spare [spare_name [$inst getName]]
  if {[llength $spare] && ([is_flop $master_name] || [dict exists $spare_flop_cells [lindex $spare 1]])} {
    if {![spare_in_use $inst]} {
      lappend spare_flops $inst
      continue
    }
    lappend used_spare_flops $inst
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [tie_driver [$clock_pin getNet]] ne ""} {
      continue
    }
  }
  if {![is_flop $master_name]} {
    continue
  }
  if {![is_scan_flop $master_name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "flop [$inst getName] ($master_name) has no scan input"
    }
    continue
  }
  lappend functional_flops $inst
  lassign [clock_source [$inst findITerm CLK]] port detail
  if {$port eq ""} {
    fail "flop [$inst getName]: $detail"
  } elseif {![dict exists $counts $port]} {
    fail "flop [$inst getName] is clocked from port $port"
  } else {
    dict incr counts $port
    if {$inst in $used_spare_flops} {
      dict set spare_clock [$inst getName] $port
    }
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}
set clk_flops [dict get $counts clk]
set pclk_flops [dict get $counts pclk]
puts "scan: netlist has $clk_flops clk and $pclk_flops pclk scan flops"
set used_names [lmap inst $used_spare_flops { $inst getName }]
puts "scan: [llength $used_names] spare flops in use[expr {[llength $used_names] ? ": [join $used_names {, }]" : ""}]"

# Check the spare flops
# Every spare flop must be the flop cell of the mix. One in use must take its clock
# and scan enable from the block, and the chain trace below must find it. An unused
# one must have D, SI, SE and CLK on a tie cell of its own cluster and drive no logic.
foreach inst [concat $spare_flops $used_spare_flops] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [spare_name $name] cluster type
  if {![dict exists $spare_flop_cells $type]} {
    fail "flop $name ($master_name) is named as a spare $type, which is no flop of the mix"
    continue
  }
  set cell [dict get $spare_flop_cells $type]
  if {$master_name ne $cell} {
    fail "spare flop $name is $master_name, not $cell"
    continue
  }
  if {$inst in $used_spare_flops} {
    foreach pin {CLK SE} {
      set net [[$inst findITerm $pin] getNet]
      set tie [tie_driver $net]
      if {$tie ne ""} {
        fail "spare flop $name is in use but has $pin on tie net [$net getName] of $tie"
      }
    }
    continue
  }
  foreach pin {D SI SE CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "spare flop $name has $pin unconnected"
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set driver [$driver getInst]
    }
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      fail "spare flop $name has $pin on net [$net getName], which no tie cell drives"
      continue
    }
    set driver_name [$driver getName]
    set driver_master [[$driver getMaster] getName]
    if {[spare_name $driver_name] ne [list $cluster $spare_tie_type] || $driver_master ne $spare_tie_cell} {
      fail "spare flop $name has $pin driven by $driver_name ($driver_master), not a tie cell of cluster $cluster"
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        fail "spare flop $name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from QN"
      }
    }
  }
}

# Flop or port behind a scan net
# The walk passes buffers and inverters. The result is {flop inst}, {port name}
# or {other reason}.
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list other "an unconnected pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list other "net [$net getName] with no driver"]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name]} {
      return [list flop $inst]
    }
    if {![is_clock_buffer $master_name] || [$inst findITerm A] eq "NULL"} {
      return [list other "[$inst getName] ($master_name)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other "a path deeper than 64 cells"]
}

# Trace the chains in the netlist
# Each chain is followed from its scan_out port back through the SI pins. The
# shift run measures the lengths, and this trace names the flops on each chain.
set chain_of [dict create]
set flop_limit [expr {[llength $functional_flops] + [llength $spare_flops] + [llength $used_spare_flops] + 1}]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  lassign [scan_source [$bterm getNet]] kind source
  set steps 0
  while {$kind eq "flop" && ![dict exists $chain_of [$source getName]] && [incr steps] <= $flop_limit} {
    dict set chain_of [$source getName] $chain
    set si [$source findITerm SI]
    if {$si eq "NULL"} {
      lassign [list other "[$source getName], which has no SI pin"] kind source
    } else {
      lassign [scan_source [$si getNet]] kind source
    }
  }
  if {$kind eq "flop"} {
    fail "chain $chain meets flop [$source getName] a second time"
  } elseif {$kind eq "port" && $source ne "scan_in\[$chain\]"} {
    fail "chain $chain starts at port $source"
  } elseif {$kind ne "port"} {
    fail "chain $chain is cut at $source"
  }
}

# Judge the flops against the trace
set outside 0
foreach inst $functional_flops {
  if {![dict exists $chain_of [$inst getName]] && $inst ni $used_spare_flops} {
    incr outside
    if {$outside <= 5} {
      fail "functional flop [$inst getName] is outside the chains"
    }
  }
}
if {$outside > 0} {
  fail "$outside functional flops are outside the chains"
}
set spares_outside 0
foreach inst $spare_flops {
  if {[dict exists $chain_of [$inst getName]]} {
    fail "spare flop [$inst getName] is in chain [dict get $chain_of [$inst getName]]"
  } else {
    incr spares_outside
  }
}
puts "scan: $spares_outside spare flops outside the chains"

# Count the spare flops in use on each chain
set used_on_chain [dict create]
set used_clk 0
foreach inst $used_spare_flops {
  set name [$inst getName]
  if {[dict exists $spare_clock $name] && [dict get $spare_clock $name] eq "clk"} {
    incr used_clk
  }
  if {![dict exists $chain_of $name]} {
    fail "spare flop $name is in use but outside the chains"
    continue
  }
  set chain [dict get $chain_of $name]
  dict incr used_on_chain $chain
  puts "scan: spare flop $name is in use in chain $chain"
}

# Expected chain lengths
# The stitched clk flops are split evenly over chains 0 to 14, and chain 15 holds
# the pclk flops. A spare flop taken into use later adds one to its own chain.
set stitched [expr {$clk_flops - $used_clk}]
set shortest [expr {$stitched / $clk_chains}]
set longest [expr {($stitched + $clk_chains - 1) / $clk_chains}]
for {set i 0} {$i < $chain_count} {incr i} {
  if {$i < $clk_chains} {
    dict set expected $i [list clk $shortest $longest]
  } else {
    dict set expected $i [list pclk $pclk_flops $pclk_flops]
  }
}

# Read the shift results
puts "scan: reading $log_file"
set handle [open $log_file]
set finished 0
set results [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "scan: bench done*" $line]} {
    set finished 1
  } elseif {[regexp {^chain (\d+) phase (\w+) (.*)$} $line -> chain phase outcome]} {
    dict set results $chain $phase $outcome
  } elseif {[regexp {^chain } $line]} {
    fail "unparsed line in the log: $line"
  } elseif {[regexp {error|ERROR|Error} $line]} {
    fail "simulator reports: $line"
  }
}
close $handle
if {!$finished} {
  fail "the shift bench did not finish"
}

# Judge each chain
set lengths [dict create]
set total 0
for {set i 0} {$i < $chain_count} {incr i} {
  lassign [dict get $expected $i] clock low high
  set other [expr {$clock eq "clk" ? "pclk" : "clk"}]
  foreach phase [list both $clock $other] {
    if {![dict exists $results $i $phase]} {
      fail "chain $i has no result in phase $phase"
    }
  }
  if {![dict exists $results $i both] || ![dict exists $results $i $clock] || ![dict exists $results $i $other]} {
    continue
  }
  set outcome [dict get $results $i both]
  if {![regexp {^length (\d+) polarity (\d)$} $outcome -> length polarity]} {
    fail "chain $i does not shift with both clocks: $outcome"
    continue
  }
  if {[dict get $results $i $clock] ne $outcome} {
    fail "chain $i does not shift on $clock alone: [dict get $results $i $clock]"
  }
  if {![string match "still *" [dict get $results $i $other]]} {
    fail "chain $i mixes clocks: it moves on $other alone ([dict get $results $i $other])"
  }
  if {$polarity != $length % 2} {
    fail "chain $i of $length flops returns polarity $polarity, expected [expr {$length % 2}]"
  }
  set used [expr {[dict exists $used_on_chain $i] && $clock eq "clk" ? [dict get $used_on_chain $i] : 0}]
  if {$length < $low + $used || $length > $high + $used} {
    fail "chain $i has $length flops, expected [expr {$low + $used}] to [expr {$high + $used}]"
  }
  puts "scan: chain $i $clock length $length polarity $polarity"
  dict set lengths $i $length
  incr total $length
}
if {$total != $clk_flops + $pclk_flops} {
  fail "chains hold $total flops, netlist has [expr {$clk_flops + $pclk_flops}]"
}

# Compare the lengths with those of an earlier layout
# A metal-only change can only lengthen a chain, by the spare flops that it takes
# into use there.
if {$reference_file ne ""} {
  puts "scan: reading chain lengths of $reference_file"
  set reference [dict create]
  set handle [open $reference_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(?:scan: )?chain (\d+) (?:\w+ )?length (\d+)} $line -> chain length]} {
      dict set reference $chain $length
    }
  }
  close $handle
  set changed 0
  for {set i 0} {$i < $chain_count} {incr i} {
    if {![dict exists $reference $i]} {
      fail "chain $i has no length in $reference_file"
      continue
    }
    if {![dict exists $lengths $i]} {
      continue
    }
    set delta [expr {[dict get $lengths $i] - [dict get $reference $i]}]
    set used [expr {[dict exists $used_on_chain $i] ? [dict get $used_on_chain $i] : 0}]
    if {$delta == 0} {
      continue
    }
    incr changed
    puts [format "scan: chain %d changed by %+d flops, from %d to %d, with %d spare flops in use" $i $delta \
        [dict get $reference $i] [dict get $lengths $i] $used]
    if {$delta < 0 || $delta > $used} {
      fail [format "chain %d changed by %+d flops against the reference, which its %d spare flops in use do not explain" \
          $i $delta $used]
    }
  }
  if {$changed == 0} {
    puts "scan: no chain changed length against the reference"
  }
}

set summary "$chain_count chains, $total flops, clk chains $shortest to $longest, pclk chain $pclk_flops"
if {[llength $used_spare_flops] > 0} {
  append summary ", and [llength $used_spare_flops] spare flops in use beyond the balanced lengths"
}
finish $summary
