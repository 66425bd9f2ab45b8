# Flow settings

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavors
# Sequential cells are read in LVT alone, and LVT comes first for tie, port and
# clock buffers. SLVT and RVT serve combinational cells, and SLVT may take at
# most 28% of the cells.
set vt_primary L
set vt_others {SL R}
set cell_lefs {}
set cell_gds {}
foreach vt [concat $vt_primary $vt_others] {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# SRAM macros
set macro_names {fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Liberty by corner
# The SRAMs have only a typical view, which is read last at every corner and
# derated in the constraints.
proc corner_libs {corner} {
  global lib_dir vt_primary vt_others macro_libs
  set libs {}
  foreach vt [concat $vt_primary $vt_others] {
    set tag [string map {L LVT SL SLVT R RVT} $vt]
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $tag $corner]
    }
    if {$vt eq $vt_primary} {
      lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
  }
  return [concat $libs $macro_libs]
}
set corners {ss ff}
set corner_lib_names {ss SS ff FF tt TT}

# Cells kept out
# DFFHQx4 has no scan twin. Without it every flop maps to DFFHQN, which is
# swapped to SDFH after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {}
foreach vt [concat $vt_primary $vt_others] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Floorplan
set core_utilization 0.53
set core_aspect 1.6
set core_margin_y 1.08

# Outline, fixed at RTL freeze
# Sized at 53% and 1.6:1 from the frozen RTL's synthesized cells (flops at
# their scan twins' size), taps and SRAMs: core 169.776 x 106.110 um.
set outline_rows 393
set outline_sites 3144
set outline_inherited 0
set macro_halo 2.0
set channel_width 15.12
set stack_gap 1.08
set tap_distance 25

# Output queue strip at the det_* pins
set queue_strip_width 18.0
set queue_strip_height 60.0
set queue_strip_gap 2.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_west M6
set pin_layer_east M4
set pin_layer_north M5

# Placement
set place_density 0.62
set place_padding 1
set port_buffer BUFx2_ASAP7_75t_L
set keep_port_buffers 0
set place_spares 0

# Clock gates
# With place_gates_at_leaves, each gate is copied once for every group of at
# most gate_leaf_count flops, or of flops more than gate_leaf_span um apart
# (groups of gate_leaf_least flops at least), and placed at its group.
set place_gates_at_leaves 0
set gate_leaf_count 128
set gate_leaf_span 24.0
set gate_leaf_least 16
set gate_cell ICGx4_ASAP7_75t_L

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_buffer BUFx4_ASAP7_75t_L

# Clock gate cell
# An empty name keeps the gates that synthesis made. A cell named here replaces
# every integrated clock gate before the tree is built.
set clock_gate_cell {}

# det_ready capture registers
# Their aim after the mean arrival leaves 12 ps of the 30 ps port window for
# routing, and the branches tried run from about 25 to 70 ps at the slow corner.
set ready_clock_offset 18.0
set ready_clock_branches {
  BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
  {BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L} {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L} {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}

# Repair
set setup_margin 0.0
set hold_margin 5.0
set hold_buffer BUFx2_ASAP7_75t_L

# Scan
set scan_chains 16
set scan_chain_slow 15

# Post-route ECO
# Modes and their constraints as the sign-off times them, with scan_en held by case analysis in each
set eco_modes {func itic_func.sdc shift itic_shift.sdc}
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# Settings of another build
# FLOW_SETTINGS names a file that overrides the settings above stage by stage, for a build beside this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
