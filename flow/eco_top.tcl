source flow/ssb_top.cfg.tcl
set start build/ssb_top
set build build/ssb_top_eco
set pipe_views build/ssb_pipe_eco
set platform $::env(FLOW_HOME)/platforms/asap7
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "database"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
file mkdir $build/reports

if {$step eq "database"} {
    read_db $start/6_final.odb
    set block [ord::get_db_block]

    # PIPE ABSTRACT
    # The ECO pipe's LEF goes into a database of its own, so that the top's database keeps the
    # master that it was built with. The two must agree in size and in every pin shape.
    set eco_lef [expr {[info exists ::env(ECO_PIPE_LEF)] ? $::env(ECO_PIPE_LEF) : "$pipe_views/6_fix.lef"}]
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $platform/lef/asap7_tech_1x_201209.lef
    odb::read_lef $lef_db $eco_lef
    set eco_master [$lef_db findMaster $pipe_master]
    set top_master [[ord::get_db] findMaster $pipe_master]
    if {$eco_master eq "NULL"} {
        error "eco_top: $eco_lef has no macro $pipe_master"
    }

    proc microns {master value} {
        return [format %.4f [expr {double($value) / [[$master getLib] getDbUnitsPerMicron]}]]
    }

    # Obstructions are compared by routing layer only. Their extent follows the placed cells,
    # and the top routes nothing below M7 over a pipe. The top's database marks the pipes' clock
    # pin CLOCK, where the abstract says SIGNAL, so the two uses count as one.
    proc describe {master} {
        set lines [list "size [microns $master [$master getWidth]] [microns $master [$master getHeight]]"]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box isVia]} {
                        set layer via:[[$box getTechVia] getName]
                    } else {
                        set layer [[$box getTechLayer] getName]
                    }
                    set corners {}
                    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        lappend corners [microns $master $value]
                    }
                    lappend shapes "$layer $corners"
                }
            }
            set use [string map {CLOCK SIGNAL} [$mterm getSigType]]
            lappend lines "pin [$mterm getName] [$mterm getIoType] $use [join [lsort $shapes] {, }]"
        }
        set layers {}
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                dict set layers [$layer getName] 1
            }
        }
        lappend lines "obstructions [lsort [dict keys $layers]]"
        return [lsort $lines]
    }

    set frozen [describe $top_master]
    set eco [describe $eco_master]
    set differences {}
    foreach line $frozen {
        if {$line ni $eco} {
            lappend differences "top database: $line"
        }
    }
    foreach line $eco {
        if {$line ni $frozen} {
            lappend differences "ECO abstract: $line"
        }
    }
    set pins [llength [$top_master getMTerms]]
    set size [format "%.3f x %.3f um" [microns $top_master [$top_master getWidth]] [microns $top_master [$top_master getHeight]]]
    if {[llength $differences]} {
        foreach line [lrange $differences 0 9] {
            puts "eco_top: $line"
        }
        error "eco_top: $eco_lef differs from $pipe_master in the top's database in [llength $differences] lines"
    }
    puts "eco_top: $eco_lef matches $pipe_master in the top's database, $size, $pins pins"

    set pipes 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $top_master} {
            incr pipes
        }
    }
    if {$pipes != 4} {
        error "eco_top: $pipes instances of $pipe_master in the top, not 4"
    }

    # DATABASE, DEF AND NETLIST
    # The top's cells and wires are unchanged. Fill and taps stay out of the netlist, as in the
    # final stage.
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $build/6_final.v
    file copy -force $start/6_final.spef $build/6_final.spef
    exit
}

if {$step ne "timing"} {
    error "eco_top: STEP is database or timing, not $step"
}

# TIMING AT ONE CORNER
# Each session loads one corner. With several corners in one session the fast corner's block
# views and clock latencies come out wrong.
set corner $::env(CORNER)
if {[info exists ::env(PIPE_VIEWS)]} {
    set pipe_views $::env(PIPE_VIEWS)
}
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build/reports/timing_$corner.txt"}]
read_db $build/6_final.odb

set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_liberty $pipe_views/${pipe_master}_$corner.lib

# The SDC is read again after the SPEF, because the port budgets pick their reference pins on
# the parasitics in memory.
set ::clock_tree_built 1
read_sdc constraints/ssb_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
read_sdc constraints/ssb_top.func.sdc
set_propagated_clock [all_clocks]

# REPORT
proc worst_paths {side count args} {
    set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    set lines {}
    foreach path [lrange $paths 0 [expr {$count - 1}]] {
        lappend lines [format "  %8.1f  %s <- %s" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    return $lines
}

set setup_wns [format %.1f [worst_slack -max]]
set setup_tns [format %.1f [total_negative_slack -max]]
set hold_wns [format %.1f [worst_slack -min]]
set hold_tns [format %.1f [total_negative_slack -min]]
set stream [open $report w]
puts $stream "eco_top: corner=$corner mode=func pipe_views=$pipe_views setup_wns_ps=$setup_wns setup_tns_ps=$setup_tns hold_wns_ps=$hold_wns hold_tns_ps=$hold_tns"
puts $stream "\nworst setup endpoints (slack ps, endpoint <- startpoint)"
puts $stream [join [worst_paths max 3] \n]
puts $stream "\nworst hold endpoints (slack ps, endpoint <- startpoint)"
puts $stream [join [worst_paths min 3] \n]

# Only the paths into and out of the pipes can differ from the frozen top.
set pipe_pins [get_pins -of_objects [get_cells -filter "ref_name == $pipe_master" *]]
puts $stream "\nworst setup and hold through the pipes' pins"
puts $stream [join [concat [worst_paths max 1 -through $pipe_pins] [worst_paths min 1 -through $pipe_pins]] \n]
close $stream
puts [exec cat $report]
