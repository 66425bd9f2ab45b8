# OVERRUN metal-only ECO

set start_time [clock seconds]
set design_input $::env(ECO_START)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] overrun_settings.tcl]
set out_dir $build_dir/route
file mkdir $out_dir
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Find a register by its RTL name
proc register_inst {pattern} {
  global block
  set found [lmap inst [$block getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "overrun: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# Follow buffers and inverters back to a register
# Returns the register and the polarity of the net, 1 where it carries the register's value and 0 where it
# carries its complement, as QN does.
proc trace_register {net} {
  set polarity 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      return {}
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|HB)} $master]} {
      set polarity [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$pin getMTerm] getName] eq "QN"} {
      return [list $inst $polarity]
    } else {
      return {}
    }
  }
  return {}
}

# Find the registers of the change
set pending [register_inst {u_regfile.irq_pending$*}]
set enable [register_inst {u_regfile.irq_enable$*}]
set seg_done [register_inst {u_output_queue.seg_done$*}]
set reset_sync [register_inst {u_clk_reset_sync.q\[2\]$*}]
set held_wdata2 [register_inst {u_apb_bridge.held_wdata\[2\]$*}]
set held_write [register_inst {u_apb_bridge.held_write$*}]
set rdata2 [register_inst {u_regfile.resp_rdata\[2\]$*}]

# Find the set and reset inputs of PENDING's next state
set pending_next [[driver [[$pending findITerm D] getNet]] getInst]
set enable_next [[driver [[$enable findITerm D] getNet]] getInst]
set sources [dict create]
foreach net [input_nets $pending_next] {
  set traced [trace_register $net]
  if {$traced eq [list $seg_done 1]} {
    dict set sources seg_done $net
  } elseif {$traced eq [list $pending 1]} {
    dict set sources pending $net
  } elseif {[lindex $traced 0] eq $reset_sync} {
    dict set sources rst_n $net
    set rst_n_polarity [lindex $traced 1]
  }
}
foreach name {seg_done pending rst_n} {
  if {![dict exists $sources $name]} {
    error "overrun: no $name input on PENDING's next state [$pending_next getName]"
  }
}

# Find the logic reset in the active-high polarity
# The buffer tree between the reset synchronizer and PENDING's gate carries both polarities.
set net [dict get $sources rst_n]
while {![dict exists $sources rst]} {
  set pin [driver $net]
  if {$pin eq "NULL" || ![regexp {^(INV|BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
    error "overrun: no active-high reset ahead of [[dict get $sources rst_n] getName]"
  }
  set net [[[$pin getInst] findITerm A] getNet]
  if {[lindex [trace_register $net] 1] != $rst_n_polarity} {
    dict set sources rst $net
  }
}

# Find the IRQ write decode, shared by the next states of PENDING and IRQ_EN
set shared [lmap net [input_nets $pending_next] {
  expr {$net in [input_nets $enable_next] && $net ne [dict get $sources rst_n] ? $net : [continue]}
}]
if {[llength $shared] != 1} {
  error "overrun: [llength $shared] nets shared by the next states of PENDING and IRQ_EN"
}
dict set sources write_irq_n [lindex $shared 0]

# Split the decode into the select and the command valid
# ~(write & select_irq) is ~select_irq OR ~(valid & write), and the second term is an inverted NOR of ~valid
# and the held write's QN.
dict set sources write_n [[$held_write findITerm QN] getNet]
set decode [[driver [dict get $sources write_irq_n]] getInst]
foreach net [input_nets $decode] {
  set pin [driver $net]
  if {$pin eq "NULL" || ![string match INV* [[[$pin getInst] getMaster] getName]]} {
    continue
  }
  set nor_pin [driver [[[$pin getInst] findITerm A] getNet]]
  if {$nor_pin eq "NULL" || ![string match NOR2* [[[$nor_pin getInst] getMaster] getName]]} {
    continue
  }
  set nor_inputs [input_nets [$nor_pin getInst]]
  if {[dict get $sources write_n] ni $nor_inputs} {
    continue
  }
  dict set sources valid_n [lindex [lsearch -all -inline -exact -not $nor_inputs [dict get $sources write_n]] 0]
  dict set sources select_irq_n [lindex [lsearch -all -inline -exact -not [input_nets $decode] $net] 0]
}
if {![dict exists $sources valid_n]} {
  error "overrun: the IRQ write decode [$decode getName] does not split into select and valid"
}

# Take the command valid from an inverter of its complement
foreach iterm [[dict get $sources valid_n] getITerms] {
  if {![$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    dict set sources valid [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {![dict exists $sources valid]} {
  error "overrun: no inverter on [[dict get $sources valid_n] getName]"
}

# Take write data bit 2 and the clock leaf
dict set sources wdata2_n [[$held_wdata2 findITerm QN] getNet]
dict set sources leaf [[$pending findITerm CLK] getNet]

# Find the AND term of the read data's bit 2
# Its next state is an AND-OR whose AND term is the CLIP read, off the critical path of the old read data. The
# IRQ read joins that term, and the OR input, which arrives last, stays as it is.
set rdata2_next [[driver [[$rdata2 findITerm D] getNet]] getInst]
if {![string match AO21* [[$rdata2_next getMaster] getName]]} {
  error "overrun: the next state of [$rdata2 getName] is not an AND-OR but [[$rdata2_next getMaster] getName]"
}
dict set sources clip_count2 [[$rdata2_next findITerm A1] getNet]
dict set sources clip_select [[$rdata2_next findITerm A2] getNet]
dict for {name net} $sources {
  puts "overrun: $name is [$net getName]"
}

# List the free spares of each cluster
# A spare is free while none of its outputs is joined.
set free {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(.+)_(\\d+)\$" [$inst getName] -> cluster type index] || $type eq $spare_tie_type} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    lappend free [list $inst $cluster $type]
    dict incr counts $cluster,$type
  }
}
puts "overrun: [llength $free] free spares"

# Take the nearest free spare of a type that its cluster keeps one of
proc take_spare {type x y} {
  global free counts overrun_keep_per_type
  set best {}
  foreach entry $free {
    lassign $entry inst cluster entry_type
    if {$entry_type ne $type || [dict get $counts $cluster,$type] <= $overrun_keep_per_type} {
      continue
    }
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $entry]
    }
  }
  if {$best eq {}} {
    error "overrun: no free $type spare in a cluster that keeps one"
  }
  lassign [lindex $best 1] inst cluster
  set free [lsearch -all -inline -exact -not $free [lindex $best 1]]
  dict incr counts $cluster,$type -1
  return $inst
}

# Choose the spares, each near what it joins
# A gate stands at the mean of the drivers of its inputs and of the gates that it joins, and the flop beside
# PENDING. The gates that drive the flop and the read data's AND-OR also count those.
set chosen [dict create]
set sinks [dict create next [list flop] rdata_out [list $rdata2_next]]
foreach {gate type output_pin output pins} $overrun_gates {
  set places {}
  if {$gate eq "flop"} {
    lappend places [center $pending]
  }
  foreach {pin source} $pins {
    if {[dict exists $chosen $source]} {
      lappend places [center [dict get $chosen $source]]
    } elseif {[dict exists $sources $source] && $source ni {leaf rst rst_n}} {
      set pin [driver [dict get $sources $source]]
      if {$pin ne "NULL"} {
        lappend places [center [$pin getInst]]
      }
    }
  }
  if {[dict exists $sinks $gate]} {
    foreach sink [dict get $sinks $gate] {
      lappend places [center [expr {[dict exists $chosen $sink] ? [dict get $chosen $sink] : $sink}]]
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
  set inst [take_spare $type $x $y]
  dict set chosen $gate $inst
  dict set chosen $output $inst
  puts [format "overrun: %s takes %s at %.1f %.1f um, aimed at %.1f %.1f um" $gate [$inst getName] \
    {*}[lmap value [concat [center $inst] $x $y] { expr {$value / 1000.0} }]]
}

# Find the nearest scan link on the flop's leaf
# A link is a flop's QN driving the next flop's scan input directly. The new flop goes between the two.
set flop [dict get $chosen flop]
lassign [center $flop] fx fy
set best {}
foreach iterm [[dict get $sources leaf] getITerms] {
  set next [$iterm getInst]
  if {[$next findITerm SI] eq "NULL" || $next eq $flop} {
    continue
  }
  set link [[$next findITerm SI] getNet]
  set pin [driver $link]
  if {$pin eq "NULL" || [[$pin getMTerm] getName] ne "QN"} {
    continue
  }
  set distance 0
  foreach inst [list $next [$pin getInst]] {
    lassign [center $inst] x y
    incr distance [expr {abs($x - $fx) + abs($y - $fy)}]
  }
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $next $link]
  }
}
if {$best eq {}} {
  error "overrun: no scan link on [[dict get $sources leaf] getName]"
}
lassign $best - scan_next scan_link
dict set sources scan_link $scan_link
dict set sources scan_enable [[$scan_next findITerm SE] getNet]
puts [format "overrun: the flop joins the chain between %s and %s" [[[driver $scan_link] getInst] getName] \
  [$scan_next getName]]

# Wire the spares
# Only the inputs that the change uses leave their tie nets. The spares and tie nets are freed of dont_touch
# for the edit and keep it afterwards.
global_route -start_incremental
set touched [dict create]
set nets [dict create]
foreach {gate type output_pin output pins} $overrun_gates {
  dict set nets $output [odb::dbNet_create $block $overrun_net_prefix$output]
}
foreach {gate type output_pin output pins} $overrun_gates {
  set inst [dict get $chosen $gate]
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      dict set touched $old 1
      $iterm disconnect
      $old setDoNotTouch 1
    }
    set net [expr {[dict exists $nets $source] ? [dict get $nets $source] : [dict get $sources $source]}]
    $iterm connect $net
    dict set touched $net 1
  }
  [$inst findITerm $output_pin] connect [dict get $nets $output]
  dict set touched [dict get $nets $output] 1
  $inst setDoNotTouch 1
}

# Move the AND term and the chain's next flop to the new nets
foreach pin {A1 A2} {
  dict set touched [[$rdata2_next findITerm $pin] getNet] 1
  [$rdata2_next findITerm $pin] disconnect
  [$rdata2_next findITerm $pin] connect [dict get $nets rdata2_term]
}
[$scan_next findITerm SI] disconnect
[$scan_next findITerm SI] connect [dict get $nets overrun_n]

# Route the touched nets again
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "overrun: %d spares joined, %d nets routed again, %d cells added" [expr {[llength $overrun_gates] / 5}] \
  [dict size $touched] [expr {[llength [$block getInsts]] - $cells_before}]]

# Write
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v

# Fail on a changed cell count or on what the router left
set failed 0
if {[llength [$block getInsts]] != $cells_before} {
  puts "overrun: FAIL the cell count changed from $cells_before to [llength [$block getInsts]]"
  set failed 1
}
if {[file size $out_dir/drc.rpt] > 0} {
  puts "overrun: FAIL the router left violations, see $out_dir/drc.rpt"
  set failed 1
}
puts "overrun: stage took [expr {[clock seconds] - $start_time}] s"
exit $failed
