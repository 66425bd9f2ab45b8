# Floorplan and scan check

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/place/itic.def"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set netlist_file [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "build/synth/itic.v"}]

# Outline targets
# A derivative with an outline of its own gives its targets in the environment. Its utilization may be judged on
# every placed cell (basis "placed") where its outline was sized on a routed layout.
proc target {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set target_aspect 1.6
set aspect_tolerance [target CHECK_ASPECT_TOLERANCE 0.02]
set target_utilization [target CHECK_UTILIZATION 53.0]
set utilization_tolerance [target CHECK_UTILIZATION_TOLERANCE 1.0]
set utilization_basis [target CHECK_UTILIZATION_BASIS synthesized]
set chain_count 16
set pclk_chain 15
set top_signal_layer 7

# The west band ends about 60 um from the core's west edge, some 37% of its width, after three SRAM
# columns and their channel. A share of the width keeps the bound when TAPS resizes the core.
set west_band_share 0.40

set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Read the flow settings
puts "reading settings $settings_file"
if {![file exists $settings_file] || ![file exists $def_file] || ![file exists $netlist_file]} {
    puts "FAIL inputs: $settings_file, $def_file or $netlist_file is missing"
    puts "0 passed, 1 failed"
    exit 1
}
set settings [interp create]
$settings eval [list source $settings_file]
$settings eval [list source flow/spare_settings.tcl]
proc setting {name} {
    global settings
    if {![$settings eval [list info exists $name]]} {
        result 0 settings/$name "flow settings do not set $name"
        return ""
    }
    return [$settings eval [list set $name]]
}

# Load the placed design
read_lef [setting tech_lef]
foreach lef [concat [setting cell_lefs] [setting macro_lefs]] {
    read_lef $lef
}
puts "reading design $def_file"
read_def $def_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    global micron
    return [expr {$value / $micron}]
}

# Check the outline
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] outline/aspect \
    [format "core %.2f x %.2f um, aspect %.3f (target %.1f within %.0f%%)" $core_width $core_height $aspect $target_aspect [expr {$aspect_tolerance * 100}]]
set aspect_setting [setting core_aspect]
result [expr {$aspect_setting == $target_aspect}] settings/core_aspect "core_aspect $aspect_setting"

# Measure utilization
# The outline is sized for the cells that synthesis gave, at their scan size, with taps and macros. Cells that
# placement adds (port buffers, repair) are reported apart, since the outline must not grow for them.
puts "reading netlist $netlist_file"
set netlist [open $netlist_file]
set synthesized [dict create]
foreach {line name} [regexp -all -line -inline {^\s*(?:[A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w*)\s+(\S+)\s*\(} [read $netlist]] {
    dict set synthesized [string map {\\ ""} $name] 1
}
close $netlist
set sized_area 0.0
set added_area 0.0
set added 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match CORE_SPACER* [$master getType]] || [string match "*FILLER*" $name] || [string match "DECAP*" $name]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]] || [dict exists $synthesized [string map {\\ ""} [$inst getName]]]} {
        set sized_area [expr {$sized_area + $area}]
    } else {
        set added_area [expr {$added_area + $area}]
        incr added
    }
}
set core_um2 [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $sized_area / $core_um2}]
set placed_utilization [expr {100.0 * ($sized_area + $added_area) / $core_um2}]
if {$utilization_basis eq "placed"} {
    result [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] outline/utilization \
        [format "%.1f%% of the core for every placed cell, taps and macros (target %.0f%% within %.0f points)" \
        $placed_utilization $target_utilization $utilization_tolerance]
} elseif {$utilization_basis ne "synthesized"} {
    result 0 outline/utilization "unknown utilization basis $utilization_basis"
} elseif {[$settings eval {info exists outline_inherited}] && [$settings eval {set outline_inherited}]} {
    # Judge an inherited outline by its size
    # A build that keeps the frozen outline for another netlist fills it to another share, which is reported.
    set site [[lindex [$block getRows] 0] getSite]
    set frozen_width [expr {[setting outline_sites] * [um [$site getWidth]]}]
    set frozen_height [expr {[setting outline_rows] * [um [$site getHeight]]}]
    result [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] outline/utilization \
        [format "the frozen core of %.3f x %.3f um, which the synthesized cells, taps and macros fill to %.1f%%" \
        $frozen_width $frozen_height $utilization]
} else {
    result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] outline/utilization \
        [format "%.1f%% of the core for synthesized cells, taps and macros (target %.0f%% within %.0f point)" $utilization $target_utilization $utilization_tolerance]
}
puts [format "info placed utilization %.1f%%, of which %d cells added after synthesis take %.1f points" \
    [expr {100.0 * ($sized_area + $added_area) / $core_um2}] $added [expr {100.0 * $added_area / $core_um2}]]
set utilization_setting [setting core_utilization]
set sizing_utilization [target CHECK_CORE_UTILIZATION $target_utilization]
result [expr {abs($utilization_setting * 100 - $sizing_utilization) < 0.01}] settings/core_utilization \
    "core_utilization $utilization_setting (sized at $sizing_utilization%)"

# Check SRAM places and orientations
set wanted_orient {sample0 MY sample1 MY sample2 R0 sample3 R0 neighbor0 MY neighbor1 MY}
set found_macros {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_sample_buffer.*g_sram\\?\[(\d)\\?\]} $name -> index]} {
        set role sample$index
    } elseif {[regexp {u_neighbor_buffer.*g_sram\\?\[(\d)\\?\]} $name -> index]} {
        set role neighbor$index
    } else {
        result 0 macro/$name "macro of no known role"
        continue
    }
    dict set found_macros $role $inst
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set east_edge [expr {[um [$box xMax]] - $core_x0}]
    set west_band_um [expr {$west_band_share * $core_width}]
    result [expr {$orient eq [dict get $wanted_orient $role]}] macro/$role/orientation "$name is $orient (want [dict get $wanted_orient $role])"
    result [expr {$east_edge <= $west_band_um}] macro/$role/west_band [format "east edge %.2f um from the core's west edge (at most %.1f)" $east_edge $west_band_um]
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macro/$role/fixed "placement status [$inst getPlacementStatus]"
}
foreach role [dict keys $wanted_orient] {
    if {![dict exists $found_macros $role]} {
        result 0 macro/$role "no SRAM instance found"
    }
}

# Check column order, west to east: slot 0 samples, slot 1 samples, neighbors
proc column {roles} {
    global found_macros
    set x0 {}
    set x1 {}
    foreach role $roles {
        if {![dict exists $found_macros $role]} {
            return {}
        }
        set box [[dict get $found_macros $role] getBBox]
        lappend x0 [um [$box xMin]]
        lappend x1 [um [$box xMax]]
    }
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::max {*}$x1]]
}
set column_a [column {sample0 sample1}]
set column_b [column {sample2 sample3}]
set column_c [column {neighbor0 neighbor1}]
if {[llength $column_a] && [llength $column_b] && [llength $column_c]} {
    set ordered [expr {[lindex $column_a 1] <= [lindex $column_b 0] && [lindex $column_b 1] <= [lindex $column_c 0]}]
    result $ordered macro/columns "x ranges: slot 0 $column_a, slot 1 $column_b, neighbors $column_c"
} else {
    result 0 macro/columns "some SRAM columns are missing"
}

# Check keep-outs around every SRAM
# A halo, a placement blockage or rows cut back from the macro all keep cells off its edge.
set margin [expr {round([setting macro_halo] * $micron)}]
set blockages [$block getBlockages]
set rows [$block getRows]
proc overlaps {a x0 y0 x1 y1} {
    return [expr {[$a xMin] < $x1 && [$a xMax] > $x0 && [$a yMin] < $y1 && [$a yMax] > $y0}]
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set halo [$inst getHalo]
    set kept [expr {$halo ne "NULL" && $halo ne ""}]
    foreach blockage $blockages {
        if {[overlaps [$blockage getBBox] $x0 $y0 $x1 $y1]} {
            set kept 1
        }
    }
    set row_inside 0
    foreach row $rows {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            set row_inside 1
        }
    }
    if {!$row_inside} {
        set kept 1
    }
    result $kept macro/keepout/$name "halo, placement blockage or no row within [setting macro_halo] um"
    set intruders 0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [string match CORE_* [$master getType]] || ![$cell isPlaced]} {
            continue
        }
        if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] macro/keepout_clear/$name "$intruders standard cells within [setting macro_halo] um"
}

# Check pin sides and layers
set die [$block getDieArea]
set west_layer [setting pin_layer_west]
result [expr {$west_layer eq "M6"}] settings/pin_layer_west "west pins on $west_layer"
array set side_errors {}
set pin_total 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(smp|nbr)_} $name]} {
        set want west
    } elseif {[regexp {^det_} $name]} {
        set want east
    } elseif {[regexp {^(apb_|irq$|scan_|clk$|pclk$|rst_n$|presetn$)} $name]} {
        set want north
    } else {
        set want none
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_total
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
            set side [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
            if {$side ne $want} {
                lappend side_errors(side) "$name on the $side side (want $want)"
            }
            if {$want eq "west" && $layer ne "M6"} {
                lappend side_errors(layer) "$name on $layer (want M6)"
            }
            if {![regexp {^M(\d+)$} $layer -> level] || $level > $top_signal_layer} {
                lappend side_errors(layer) "$name on $layer (above M$top_signal_layer)"
            }
        }
    }
}
foreach kind {side layer} {
    set errors [expr {[info exists side_errors($kind)] ? $side_errors($kind) : {}}]
    result [expr {[llength $errors] == 0 && $pin_total > 0}] pins/$kind \
        "[llength $errors] of $pin_total pin shapes wrong[expr {[llength $errors] ? ": [lrange $errors 0 4]" : ""}]"
}

# Check the output queue's strip
# The fence must stand at the east edge, span the det_* pins, and hold every register of the queue.
set strip_width [setting queue_strip_width]
set strip_gap [setting queue_strip_gap]
set queue_region ""
foreach region [$block getRegions] {
    if {[$region getName] eq "output_queue"} {
        set queue_region $region
    }
}
if {$queue_region eq "" || ![llength [$queue_region getBoundaries]] || $strip_width eq "" || $strip_gap eq ""} {
    result 0 region/output_queue "no output_queue region with a box, or no strip settings"
} else {
    set strip [lindex [$queue_region getBoundaries] 0]
    set east_gap [um [expr {[$core xMax] - [$strip xMax]}]]
    set width [um [$strip getDX]]
    set det_low {}
    set det_high {}
    foreach bterm [$block getBTerms] {
        if {[string match det_* [$bterm getName]]} {
            lappend det_low [[$bterm getBBox] yMin]
            lappend det_high [[$bterm getBBox] yMax]
        }
    }
    set spans [expr {[llength $det_low] && [$strip yMin] <= [tcl::mathfunc::min {*}$det_low] && [$strip yMax] >= [tcl::mathfunc::max {*}$det_high]}]
    result [expr {$east_gap <= $strip_gap + 0.1 && $width <= $strip_width + 0.1 && $spans}] region/output_queue \
        [format "strip (%.2f %.2f) to (%.2f %.2f), %.2f um wide, %.2f um from the core's east edge, det_* pins spanned: %s" \
        [um [$strip xMin]] [um [$strip yMin]] [um [$strip xMax]] [um [$strip yMax]] $width $east_gap [expr {$spans ? "yes" : "no"}]]
    set outside {}
    set queue_cells 0
    foreach inst [$block getInsts] {
        if {![string match u_output_queue.* [string map {\\ ""} [$inst getName]]]} {
            continue
        }
        incr queue_cells
        set box [$inst getBBox]
        set group [$inst getGroup]
        if {$group eq "NULL" || $group eq "" || [$group getName] ne "output_queue" ||
            [$box xMin] < [$strip xMin] || [$box xMax] > [$strip xMax] || [$box yMin] < [$strip yMin] || [$box yMax] > [$strip yMax]} {
            lappend outside [$inst getName]
        }
    }
    result [expr {$queue_cells > 0 && [llength $outside] == 0}] region/output_queue_cells \
        "[llength $outside] of $queue_cells output queue registers outside the strip[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"
}

# Check routing layers
foreach name {signal_layers clock_layers} {
    set range [setting $name]
    set top [lindex [regexp -all -inline {\d+} $range] end]
    result [expr {$top ne "" && $top <= $top_signal_layer}] settings/$name "$name $range (top at most M$top_signal_layer)"
}

# Trace the scan chains
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)\w*_ASAP7} [[$inst getMaster] getName]]
}
proc is_scan_flop {inst} {
    return [regexp {^SDF\w*_ASAP7} [[$inst getMaster] getName]]
}
proc is_flop {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follow a net forward through buffers to SI pins and ports
proc scan_sinks {net} {
    set sinks {}
    if {$net eq "NULL" || $net eq ""} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[is_buffer $inst]} {
            lappend sinks {*}[scan_sinks [output_net $inst]]
        }
    }
    return $sinks
}

# Follow a net back through buffers and clock gates to a port
proc source_port {net {depth 0}} {
    if {$net eq "NULL" || $net eq "" || $depth > 64} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            return [source_port [input_net $inst] [expr {$depth + 1}]]
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [source_port [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
        }
    }
    return ""
}

# Find what drives a data pin, through at most one buffer or inverter
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 2} {incr level} {
        if {$net eq "NULL" || $net eq ""} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            break
        }
        set net [input_net $driver]
    }
    return [expr {$driver eq "" ? {} : [list inst $driver]}]
}

# Tell a synchronizer's first stage, which samples a port or a flop of the other clock
proc first_stage {inst} {
    lassign [data_source $inst] kind source
    if {$kind eq "port"} {
        return 1
    }
    if {$kind eq "inst" && [is_flop $source]} {
        set own [source_port [[$inst findITerm CLK] getNet]]
        return [expr {[source_port [[$source findITerm CLK] getNet]] ne $own}]
    }
    return 0
}

# Set the unused spare flops apart
# A spare flop whose outputs drive nothing stays off the chains and off scan_en, with D, SI, SE and CLK on a tie
# cell of its own cluster. One in use is checked as a functional flop.
proc spare_of {name} {
    set pattern "^[regsub -all {\W} [setting spare_prefix] {\\&}](\\d+)_(\\w+)_\\d+\$"
    if {[regexp $pattern [string map {\\ ""} $name] -> cluster type]} {
        return [list $cluster $type]
    }
    return {}
}
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}
set spare_flop_cells {}
foreach {type cell count} [setting spare_mix] {
    if {[regexp {^(SDF|DFF)\w*_ASAP7} $cell]} {
        dict set spare_flop_cells $type $cell
    }
}
set spare_tie [list [setting spare_tie_type] [setting spare_tie_cell]]
set unused_spares {}
set spare_faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [spare_of $name] cluster type
    if {$type eq "" || ![dict exists $spare_flop_cells $type] || ![drives_nothing $inst]} {
        continue
    }
    dict set unused_spares $name 1
    if {[[$inst getMaster] getName] ne [dict get $spare_flop_cells $type]} {
        lappend spare_faults "$name is [[$inst getMaster] getName], not [dict get $spare_flop_cells $type]"
        continue
    }
    foreach pin {D SI SE CLK} {
        set net [[$inst findITerm $pin] getNet]
        set tie {}
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    set tie [list [spare_of [$driver getName]] [[$driver getMaster] getName]]
                }
            }
        }
        if {$tie ne [list [list $cluster [lindex $spare_tie 0]] [lindex $spare_tie 1]]} {
            lappend spare_faults "$name/$pin not on its cluster's tie"
        }
    }
}
result [expr {[llength $spare_faults] == 0}] scan/spares "[dict size $unused_spares] unused spare flops, [expr {[llength $spare_faults] ?
    "[llength $spare_faults] wrong: [join [lrange $spare_faults 0 4] {, }]" : "each tied in its cluster"}]"

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $unused_spares [$inst getName]]} {
        continue
    }
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[is_flop $inst]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[llength $plain_flops] == 0}] scan/full "[llength $plain_flops] flops without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || $port eq ""} {
        result 0 scan/chain$chain "no port scan_in\[$chain\]"
        continue
    }
    set want_clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    set sinks [scan_sinks [$port getNet]]
    set length 0
    set clocks {}
    set problem ""
    set last ""
    set seen [dict create]
    while {1} {
        if {[llength $sinks] != 1} {
            set problem "[llength $sinks] scan sinks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        lassign [lindex $sinks 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                set problem "ends at $item"
            }
            break
        }
        if {[dict exists $seen [$item getName]]} {
            set problem "loops at [$item getName]"
            break
        }
        dict set seen [$item getName] 1
        incr length
        set last $item
        dict set clocks [source_port [[$item findITerm CLK] getNet]] 1
        set sinks [scan_sinks [output_net $item]]
    }
    incr chained $length
    lappend lengths $length
    if {$problem eq "" && [dict keys $clocks] ne [list $want_clock]} {
        set problem "clocked by [dict keys $clocks] (want $want_clock only)"
    }
    if {$problem eq "" && $last ne "" && [first_stage $last]} {
        set problem "ends on a synchronizer's first stage [$last getName]"
    }
    result [expr {$problem eq "" && $length > 0}] scan/chain$chain "$length flops[expr {$problem ne "" ? ", $problem" : ""}]"
}
result [expr {$chained == $scan_flops && $scan_flops > 0}] scan/coverage "$chained of $scan_flops scan flops on the chains, lengths $lengths"

# Check that scan_en reaches every scan flop and clock gate
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $unused_spares [$inst getName]]} {
        continue
    }
    if {[is_scan_flop $inst] || [string match ICG* $master]} {
        set source [source_port [[$inst findITerm SE] getNet]]
        if {$source ne "scan_en"} {
            lappend loose [$inst getName]
        }
    }
}
result [expr {[llength $loose] == 0}] scan/enable "[llength $loose] scan flops or clock gates without scan_en[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
