proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Ports whose base name matches one of the patterns.
proc ports_matching {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        regexp {^([^\[]+)} [$bterm getName] -> base
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return $found
}

set pipes [instances_of $block $pipe_master]
set rob_banks [instances_of $block $rob_bank]
if {[llength $pipes] != 4 || [llength $rob_banks] != 2} {
    error "expected 4 pipes and 2 reorder buffer banks, found [llength $pipes] and [llength $rob_banks]"
}
set pipe_lef [[ord::get_db] findMaster $pipe_master]
set pipe_width [expr {[$pipe_lef getWidth] / double($dbu)}]
set pipe_height [expr {[$pipe_lef getHeight] / double($dbu)}]
set rob_lef [[ord::get_db] findMaster $rob_bank]
set rob_width [expr {[$rob_lef getWidth] / double($dbu)}]

# OUTLINE
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# PIPES
# West to east along the north edge, each under its own tap ports, with a strip of rows above
# for the port buffers.
set row_width [expr {4 * $pipe_width + 3 * $pipe_channel}]
set x [expr {($die_width - $row_width) / 2}]
set pipe_y [expr {$core_y1 - $pipe_strip - $pipe_height}]
foreach pipe $pipes {
    place_macro -macro_name $pipe -location [list $x $pipe_y] -orientation R0
    set x [expr {$x + $pipe_width + $pipe_channel}]
}

# REORDER BUFFER
# A mirrored pair at the middle of the south edge, back to back, so that each bank's 525 pins
# face open rows. Facing one channel, their 1,050 nets overflowed it at global route.
# The bank of the low half (return data 255 to 0) stands west, beside the pins of that half
# (below), and the high half's bank east. Run t14 had them the other way round, by name order:
# every return bit then crossed both banks, and 1,461 cells, 480 return registers among them,
# filled the channel between the banks' backs, whose nets left it only over the banks (logic
# slews up to 403 ps after the ECO stage, from drivers of 51 fF of wire).
set low_bank [lsearch -inline -all $rob_banks *_low.*]
set high_bank [lsearch -inline -all $rob_banks *_high.*]
if {[llength $low_bank] != 1 || [llength $high_bank] != 1} {
    error "expected one low and one high reorder buffer bank, found $rob_banks"
}
set x [expr {($die_width - 2 * $rob_width - $bank_channel) / 2}]
place_macro -macro_name $low_bank -location [list $x $core_y0] -orientation R0
place_macro -macro_name $high_bank -location [list [expr {$x + $rob_width + $bank_channel}] $core_y0] -orientation MY
set rob_x0 $x
set rob_x1 [expr {$x + 2 * $rob_width + $bank_channel}]

# No pin faces the channel between the banks' backs, so a cell placed there reaches its nets only
# through the channel's north end or over the banks. A soft placement blockage keeps the global
# placer out of it. A hard one also kept out the buffers that repair_design puts on nets across
# both banks (their address and enables), which the legalizer then could not move the 35 um or
# more to open rows (DPL-0036 on 46 buffers in a trial placement).
set rob_bank_y1 [expr {[[[ord::get_db] findMaster $rob_bank] getHeight] / double($dbu) + $core_y0}]
set bank_blockage [odb::dbBlockage_create $block \
    [expr {round(($x + $rob_width) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round(($x + $rob_width + $bank_channel) * $dbu)}] [expr {round($rob_bank_y1 * $dbu)}]]
$bank_blockage setSoft

# NORTH PINS
# Each tap port stands straight above its pipe's pin of the same bit.
set tap_pins [ports_matching $block $tap_ports]
foreach pin $tap_pins {
    regexp {^tap(\d)_([a-z]+)(\[\d+\])?$} $pin -> index field bit
    set pipe [$block findInst [lindex $pipes $index]]
    set inner [$pipe_lef findMTerm "tap_$field$bit"]
    set box [lindex [[lindex [$inner getMPins] 0] getGeometry] 0]
    set x [expr {([lindex [$pipe getLocation] 0] + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
    place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x $die_height] \
        -pin_size {0.024 0.192} -force_to_die_boundary
}

# SOUTH AND WEST PINS
# The banks block M1 to M4 down to the die edge, so no pin stands under them. The low half of the
# return data enters west of the banks, beside the bank that stores it, and the high half east.
set south_pins [ports_matching $block $south_ports]
set west_side {}
set east_side {}
foreach pin $south_pins {
    if {[regexp {^noc_rsp_data\[(\d+)\]$} $pin -> bit] && $bit >= 256} {
        lappend east_side $pin
    } elseif {[regexp {^noc_rsp_data} $pin]} {
        lappend west_side $pin
    } elseif {[llength $west_side] <= [llength $east_side]} {
        lappend west_side $pin
    } else {
        lappend east_side $pin
    }
}
set_io_pin_constraint -pin_names $west_side -region bottom:[expr {$rob_x0 - 160}]-[expr {$rob_x0 - 2}]
set_io_pin_constraint -pin_names $east_side -region bottom:[expr {$rob_x1 + 2}]-[expr {$rob_x1 + 160}]
set west_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $tap_pins && [$bterm getName] ni $south_pins} {
        lappend west_pins [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
