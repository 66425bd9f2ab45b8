# Library reading for the check scripts

source flow/settings.tcl

# Read the technology, cell and SRAM LEFs
proc read_library_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read the Liberty files of one corner (ss, ff or tt)
proc read_corner_liberty {corner} {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty $lib
  }
}
