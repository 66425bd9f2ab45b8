# Clock source of each flop

# Cell classes by master name
proc is_flop {master_name} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]
}
proc is_scan_flop {master_name} {
  return [regexp {^SDF} $master_name]
}
proc is_clock_gate {master_name} {
  return [regexp {^ICG} $master_name]
}
proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Follow a clock pin back to a port
# The walk passes buffers and inverters, and passes a clock gate through its CLK
# pin after noting it. The result is {port gates}, or {"" reason} where the walk
# meets something else.
proc clock_source {iterm} {
  set gates 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" "unconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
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
      return [list "" "no driver on net [$net getName]"]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_clock_gate $master_name]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } elseif {[is_clock_buffer $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [list "" "clock driven by [$inst getName] ($master_name)"]
    }
    if {$iterm eq "NULL"} {
      return [list "" "no clock input on [$inst getName] ($master_name)"]
    }
  }
  return [list "" "clock path deeper than 64 cells"]
}
