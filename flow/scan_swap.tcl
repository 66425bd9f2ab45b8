# Scan flop swap

# Swap each DFFHQN for the SDFH of the same size and threshold. The scan input
# is held at the flop's own output and the enable on scan_en until the chains
# are stitched after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$old_master getName] -> size vt]} {
    continue
  }
  set new_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $new_master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable_net
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"
