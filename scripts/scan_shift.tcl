# Scan chain judgement

source [file join [file dirname [info script]] clock_trace.tcl]
source flow/settings.tcl

set netlist_file $::env(CHECK_NETLIST)
set log_file $::env(CHECK_LOG)
set clk_chains 15
set chain_count 16
set failures {}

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

foreach path [list $netlist_file $log_file] {
  if {![file readable $path]} {
    puts "scan: FAIL cannot read $path"
    exit 1
  }
}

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

# Count the flops of each clock
set counts [dict create clk 0 pclk 0]
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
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
  lassign [clock_source [$inst findITerm CLK]] port detail
  if {$port eq ""} {
    fail "flop [$inst getName]: $detail"
  } elseif {![dict exists $counts $port]} {
    fail "flop [$inst getName] is clocked from port $port"
  } else {
    dict incr counts $port
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops are not scan flops"
}
set clk_flops [dict get $counts clk]
set pclk_flops [dict get $counts pclk]
puts "scan: netlist has $clk_flops clk and $pclk_flops pclk scan flops"

# Expected chain lengths
# The clk flops are split evenly over chains 0 to 14, and chain 15 holds the pclk flops.
set shortest [expr {$clk_flops / $clk_chains}]
set longest [expr {($clk_flops + $clk_chains - 1) / $clk_chains}]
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
set lengths {}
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
  if {$length < $low || $length > $high} {
    fail "chain $i has $length flops, expected $low to $high"
  }
  puts "scan: chain $i $clock length $length polarity $polarity"
  lappend lengths $length
  incr total $length
}
if {$total != $clk_flops + $pclk_flops} {
  fail "chains hold $total flops, netlist has [expr {$clk_flops + $pclk_flops}]"
}

finish "$chain_count chains, $total flops, clk chains $shortest to $longest, pclk chain $pclk_flops"
