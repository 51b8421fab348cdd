# LAST VIOLATIONS ON THE ROUTED DATABASE
# The ECO stage repairs slew on estimates for the nets that it touches, and its full reroute moves
# slews again. In run t17 it left one logic pin over the slew limit (_51093_/A2, 385.9 ps at SS:
# an OA222x2 driving one load 86 um away, already 270 ps at its own output) and four register
# clock pins over the clock slew bar at TT (72.8 ps: a leaf buffer of pipe 2's slot 0 tree
# between two groups of registers 85 um apart). This stage reads the extraction of the ECO stage's
# result at SS, TT and FF, judges slew on that extraction rather than on an estimate, buffers each
# logic net that is still over, splits each clock leaf that is over, and routes only the nets that
# it changed. Where nothing is over and no net is renamed (section NAMES), the ECO stage's
# database and SPEF are copied unchanged.
#
# The late change's pipe runs the same stage on the ECO's final database: FIX_BUILD, FIX_FROM and
# FIX_TO name the folder and the two databases, and FIX_LEVEL the level whose settings apply. That
# database is routed to the end, so the stage then also writes the DEF, the netlist and the
# abstract beside its own database (FIX_FINAL).
set level [expr {[info exists ::env(FIX_LEVEL)] ? $::env(FIX_LEVEL) : $::env(LEVEL)}]
source flow/$level.cfg.tcl
set build [expr {[info exists ::env(FIX_BUILD)] ? $::env(FIX_BUILD) : "build/$level"}]
set from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "5_3_eco"}]
set to [expr {[info exists ::env(FIX_TO)] ? $::env(FIX_TO) : "5_4_fix"}]
set final [expr {[info exists ::env(FIX_FINAL)] && $::env(FIX_FINAL)}]
file mkdir $build/reports
read_db $build/$from.odb
set block [ord::get_db_block]

# NAMES
# A net named as an instance is read from SPEF as that instance's pins (OpenSTA: "pin NAME:8 not
# found") and keeps no parasitics. In run t18 the ECO stage's register-clock delay stages had
# given 28 nets the name of their buffer, and sign-off found those nets without parasitics. Such
# nets are renamed here, and the SPEF that the stage writes after routing carries the new names.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    set suffix 0
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        set new ${name}_net[incr suffix]
    }
    $net rename $new
    incr renamed
}
puts "fix: $renamed nets renamed that had an instance's name"
# The clock slew bar is set at TT, so TT is loaded beside the two repair corners.
set repair_corners {SS TT FF}
source flow/corners.tcl
source flow/reroute.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}
set ::clock_tree_built 1
source $platform/setRC.tcl

# Sign-off's limits: the logic slew limit at every corner and the clock pin slew bar at TT, less
# margins. The ECO stage keeps 15% because its full reroute moves slews; this stage routes only
# the nets that it changes, so 5% serves (and sign-off's extraction read the clock pins of t17
# 2.2 ps above the flow's, hence 5 ps on the clock bar).
set slew_limit [expr {[info exists fix_slew_limit] ? $fix_slew_limit : 320.0}]
set clock_slew_bar [expr {[info exists fix_clock_slew_bar] ? $fix_clock_slew_bar : 60.0}]
set margin [expr {[info exists fix_slew_margin] ? $fix_slew_margin : 5}]
set logic_target [expr {$slew_limit * (1.0 - $margin / 100.0)}]
set clock_target [expr {$clock_slew_bar - 5.0}]
set logic_buffer [expr {[info exists fix_logic_buffer] ? $fix_logic_buffer : "BUFx12f_ASAP7_75t_SL"}]

proc load_parasitics {spef} {
    foreach corner $::repair_corners {
        read_spef -corner $corner $spef
    }
    read_sdc constraints/$::level.func.sdc
    set_propagated_clock [all_clocks]
    # Both modes' nets are judged, as in the ECO stage.
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc pin_slew {pin scene} {
    set vertex [lindex [$pin vertices] end]
    set worst 0.0
    foreach rf {rise fall} {
        set value [$vertex slew_scenes_string $rf [list [sta::find_scene $scene]] max 0 3]
        if {![string is double -strict $value]} {
            error "fix: no slew read at [get_full_name $pin] ($scene): '$value'"
        }
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Logic pins over the target at any corner, from report_check_types with the target as the
# design's limit. Every line of the report is parsed or the stage stops.
proc logic_violators {} {
    set_max_transition $::logic_target [current_design]
    set found {}
    foreach corner $::repair_corners {
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_slew -violators -format end -digits 2
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            set line [string trim $line]
            if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [regexp {^-+$} $line]} continue
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                error "fix: unparsed line in the slew report: $line"
            }
            if {![dict exists $found $name] || [dict get $found $name] < $slew} {
                dict set found $name $slew
            }
        }
    }
    return $found
}

# Register and macro clock pins over the clock target at TT.
proc clock_violators {} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [pin_slew $pin TT]
        if {$slew > $::clock_target} {
            dict set found [get_full_name $pin] $slew
        }
    }
    return $found
}

proc report_state {file} {
    set logic [logic_violators]
    set clock [clock_violators]
    set lines {}
    lappend lines "logic pins over [format %.1f $::logic_target] ps at SS, TT or FF: [dict size $logic]"
    dict for {name slew} $logic { lappend lines "  $name [format %.1f $slew]" }
    lappend lines "clock pins over [format %.1f $::clock_target] ps at TT: [dict size $clock]"
    dict for {name slew} $clock { lappend lines "  $name [format %.1f $slew]" }
    # Slack in the functional mode, over the three corners together (a divided clock's hold at FF
    # reads the slow latency here, so its misses are sign-off's to judge).
    read_sdc constraints/$::level.func.sdc
    set_propagated_clock [all_clocks]
    lappend lines "worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
    unset_case_analysis [get_ports {scan_en test_mode}]
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return [list $logic $clock]
}

proc write_final {} {
    write_def $::build/$::to.def
    write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $::build/$::to.v
    write_abstract_lef -bloat_occupied_layers $::build/$::to.lef
}

# Renamed nets find no parasitics in this SPEF, as before they were renamed. Extraction comes only
# after routing: in this session ahead of the router it broke the routed wires (DRT
# checkConnectivity), as it drops the router's patches.
define_process_corner -ext_model_index 0 X
load_parasitics $build/$from.spef
lassign [report_state $build/reports/${to}_before.txt] logic clock
if {![dict size $logic] && ![dict size $clock]} {
    if {$renamed} {
        write_db $build/$to.odb
        if {$final} {
            write_final
        }
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/$to.spef
        load_parasitics $build/$to.spef
        report_state $build/reports/${to}_after.txt
    } else {
        file copy -force $build/$from.odb $build/$to.odb
        file copy -force $build/$from.spef $build/$to.spef
        if {$final} {
            write_final
        }
    }
    puts "fix: nothing over, the cells and wires of $from are kept"
    exit 0
}

# PLACEMENT BEFORE THE EDITS
# A final database carries fill, which goes until the new cells are legal and routed.
remove_fillers
set cells_before [placement]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental -congestion_report_file $build/reports/${to}_congestion_start.rpt

# LOGIC NETS
# One buffer beside the driver takes every load of the net, so that the driver sees a short stub
# and the buffer drives the long wire.
set count 0
set nets {}
dict for {name slew} $logic {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "fix: net [get_full_name $net] of $name has [llength $drivers] driving pins"
    }
    dict set nets [get_full_name $net] [list $net [lindex $drivers 0]]
}
dict for {name found} $nets {
    lassign $found net driver
    set inst [sta::sta_to_db_inst [$driver instance]]
    lassign [$inst getLocation] x y
    set buffer fix_slew_[incr count]
    # insert_buffer appends a number to both names.
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $logic_buffer -net $net \
        -location [list [microns $x] [microns $y]] -buffer_name $buffer -net_name ${buffer}_net]]
    lassign [$new getLocation] bx by
    puts "fix: [$new getName] ($logic_buffer) at ([microns $bx], [microns $by]) after [$inst getName] on $name"
}

# CLOCK LEAVES
# The clock pins over the target on one leaf net are split off to a copy of the leaf's buffer,
# fed from the same net as the buffer and placed at the centroid of the pins that it takes: those
# nearer the over-target pins' centroid than the buffer. The moved pins keep the same number of
# stages, so their latency moves by the difference in wire alone.
proc centre {inst} {
    set bbox [$inst getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}] [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]]
}
set leaves {}
set split_nets {}
dict for {name slew} $clock {
    set pin [get_pins $name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net [sta::sta_to_db_pin $pin]
}
dict for {name iterms} $leaves {
    set net [[lindex $iterms 0] getNet]
    set drivers {}
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "fix: clock net $name has [llength $drivers] driving pins"
    }
    set driver [[lindex $drivers 0] getInst]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "fix: the driver of clock net $name, [$driver getName], has [llength $inputs] signal inputs"
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    lassign [centre $driver] dx dy
    set loads {}
    set lx 0.0
    set ly 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] px py
        if {abs($px - $cx) + abs($py - $cy) < abs($px - $dx) + abs($py - $dy)} {
            lappend loads $iterm
            set lx [expr {$lx + $px}]
            set ly [expr {$ly + $py}]
        }
    }
    set lx [expr {round($lx / [llength $loads])}]
    set ly [expr {round($ly / [llength $loads])}]
    set master [$driver getMaster]
    set copy [odb::dbInst_create $block $master fix_clock_[incr count]]
    set copy_net [odb::dbNet_create $block fix_clock_${count}_net]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
    [$copy findITerm [[[lindex $drivers 0] getMTerm] getName]] connect $copy_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
    }
    # The leaf net loses pins without any of its cells moving.
    lappend split_nets $net
    $copy setLocation [expr {$lx - [$master getWidth] / 2}] [expr {$ly - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts "fix: [$copy getName] ([$master getName]) beside [$driver getName] takes [llength $loads] of the\
        [expr {[llength $loads] + [llength [$net getITerms]] - 1}] loads of $name, at\
        ([format %.2f [microns $lx]], [format %.2f [microns $ly]])"
}

# LEGALIZE THE NEW CELLS
# The stage resizes no cell, so every cell that was placed before it is locked.
legalize_new $block $cells_before

# ROUTE THE CHANGED NETS
set touched [nets_of_cells $block [changed_cells $cells_before [placement]]]
foreach net $split_nets {
    dict set touched [$net getName] 1
}
puts "fix: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/${to}_congestion.rpt
global_connect
destroy_wires $block [dict keys $touched]
detailed_route -output_drc $build/reports/${to}_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "fix: $violations routing violations"
if {$violations} {
    error "fix: $violations routing violations after the reroute"
}
check_antennas -verbose
if {$final} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
}
write_db $build/$to.odb
if {$final} {
    write_final
}

# RESULT
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$to.spef
load_parasitics $build/$to.spef
report_state $build/reports/${to}_after.txt
