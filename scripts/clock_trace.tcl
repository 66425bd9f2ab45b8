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

# Spare cells by name
# A spare is named <prefix><cluster>_<type>_<index>, with the prefix and the types
# of flow/spare_settings.tcl. The result is {cluster type}, or empty for any other
# cell.
proc spare_name {name} {
  global spare_prefix
  set pattern "^[regsub -all {\W} $spare_prefix {\\&}](\\d+)_(\\w+)_\\d+\$"
  if {[regexp $pattern [string map {\\ ""} $name] -> cluster type]} {
    return [list $cluster $type]
  }
  return {}
}

# Spare flop types of the mix, with their cells
proc spare_flop_cells {} {
  global spare_mix
  set cells [dict create]
  foreach {type cell count} $spare_mix {
    if {[is_flop $cell]} {
      dict set cells $type $cell
    }
  }
  return $cells
}

# Whether a net reaches logic or a port
# Scan inputs do not count, also behind buffers and inverters, so a spare flop that
# was only stitched into a chain is still a spare.
proc reaches_logic {net {depth 0}} {
  if {[llength [$net getBTerms]] > 0 || $depth > 8} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_flop $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set output [$inst findITerm Y]
    if {![is_clock_buffer $master_name] || $output eq "NULL"} {
      return 1
    }
    if {[$output getNet] ne "NULL" && [reaches_logic [$output getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
