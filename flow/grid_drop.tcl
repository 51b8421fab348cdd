set database [expr {[info exists ::env(GRID_DB)] ? $::env(GRID_DB) : "build/ssb_top/2_2_pdn.odb"}]
set bump_file [expr {[info exists ::env(GRID_BUMPS)] ? $::env(GRID_BUMPS) : "signoff/ssb_top.bumps.toml"}]
set pipe_load [expr {[info exists ::env(GRID_PIPE_LOAD)] ? $::env(GRID_PIPE_LOAD) : "center"}]
set report_dir [expr {[info exists ::env(GRID_REPORTS)] ? $::env(GRID_REPORTS) : "build/grid_drop"}]

# LOADS
set supply 0.7                  ;# V, TT
set pipe_power 0.0957           ;# W a pipe, pipe sign-off power of run p13
set sram_power 0.0050           ;# W a 256x256
set logic_power 0.0190          ;# W, top cells at TT, sign-off power of run t11
set load_step 5.4               ;# um between spread loads along a pipe's supply pin

if {[catch {
    if {$pipe_load ni {center spread}} {
        error "GRID_PIPE_LOAD must be center or spread, not $pipe_load"
    }
    file mkdir $report_dir
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]

    # LAYER RESISTANCE
    # The platform gives M8 and M9 no resistance, which stops the solver (PSM-0021). They get the
    # extraction rules' values here. One Liberty is read only for its units (kOhm and um).
    read_liberty [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_*] 0]
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # BUMPS
    set bumps [dict create VDD {} VSS {}]
    set channel [open $bump_file]
    set rail ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> name]} {
            set rail $name
        } elseif {[regexp {^\s*\]} $line]} {
            set rail ""
        } elseif {$rail ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
            dict lappend bumps $rail [list $layer $x $y]
        } elseif {![regexp {^\s*(#.*)?$|^\s*\[power\]} $line]} {
            error "unparsed line in $bump_file: $line"
        }
    }
    close $channel

    # SUPPLIES
    foreach net {VDD VSS} {
        if {[$block findNet $net] eq "NULL"} {
            error "net $net is missing from $database"
        }
        if {![llength [dict get $bumps $net]]} {
            error "no bump points for $net in $bump_file"
        }
    }
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0

    # MACRO POWER
    set pipes {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "ssb_pipe"} {
            lappend pipes $inst
        } elseif {$master eq "fakeram7_256x256"} {
            lappend srams $inst
        }
    }
    if {[llength $pipes] != 4 || [llength $srams] != 2} {
        error "found [llength $pipes] pipes and [llength $srams] SRAMs, expected 4 and 2"
    }
    foreach inst $srams {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
    }

    # PIPE LOADS
    # The solver ties a macro's power to the middle of each of its supply pins. In spread mode the
    # pipe draws nothing itself, and small load cells on its M6 pins take its power evenly instead.
    set loads 0
    if {$pipe_load eq "center"} {
        foreach inst $pipes {
            set_pdnsim_inst_power -inst [$inst getName] -power $pipe_power
        }
    } else {
        # Load cells are read from a LEF of their own, since OpenSTA crashes on masters that are
        # created in the database after it was read.
        set lef $report_dir/grid_load.lef
        set channel [open $lef w]
        puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
        foreach {net use} {VDD POWER VSS GROUND} {
            puts $channel "MACRO GRID_LOAD_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
            puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;"
            puts $channel "    PORT\n      LAYER M6 ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $net\nEND GRID_LOAD_$net"
        }
        puts $channel "END LIBRARY"
        close $channel
        read_lef -library $lef
        set step [expr {round($load_step * $dbu)}]
        set half_load [expr {round(0.05 * $dbu)}]
        foreach inst $pipes {
            if {[$inst getOrient] ne "R0"} {
                error "[$inst getName] is not placed R0"
            }
            lassign [$inst getOrigin] origin_x origin_y
            set sites [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[[$geometry getTechLayer] getName] ne "M6"} continue
                        set x_min [expr {$origin_x + [$geometry xMin]}]
                        set x_max [expr {$origin_x + [$geometry xMax]}]
                        set y [expr {$origin_y + ([$geometry yMin] + [$geometry yMax]) / 2 - $half_load}]
                        for {set x [expr {$x_min + $step / 2}]} {$x + 2 * $half_load <= $x_max} {incr x $step} {
                            dict lappend sites [$net getName] [list $x $y]
                        }
                    }
                }
            }
            foreach net {VDD VSS} {
                if {![dict exists $sites $net]} {
                    error "[$inst getName] has no M6 pins on $net"
                }
                set master [[ord::get_db] findMaster GRID_LOAD_$net]
                set per_load [expr {$pipe_power / [llength [dict get $sites $net]]}]
                foreach site [dict get $sites $net] {
                    set load [odb::dbInst_create $block $master grid_load_[incr loads]]
                    $load setLocation {*}$site
                    $load setPlacementStatus FIRM
                    [$load findITerm $net] connect [$block findNet $net]
                    set_pdnsim_inst_power -inst [$load getName] -power $per_load
                }
            }
        }
    }

    # LOGIC POWER
    # Cells are not placed yet, so the top's logic power goes evenly to the well taps, which
    # stand at a fixed pitch in every row outside the macros.
    set taps {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
            lappend taps $inst
        }
    }
    if {![llength $taps]} {
        error "no placed well taps to carry the logic power"
    }
    set per_tap [expr {$logic_power / [llength $taps]}]
    foreach inst $taps {
        set_pdnsim_inst_power -inst [$inst getName] -power $per_tap
    }

    # SOURCES
    # Each bump point becomes a pin box as wide as the M9 strap under it. The net's own pins are
    # removed first, since the solver would otherwise feed the net over them.
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} {
            set port [odb::dbBTerm_create $net ${net_name}_bump]
        }
        set pin [odb::dbBPin_create $port]
        set points 0
        foreach point [dict get $bumps $net_name] {
            lassign $point layer x y
            if {$layer ne "M9"} {
                error "bump point on $layer, expected M9"
            }
            set x [expr {round($x * $dbu)}]
            set y [expr {round($y * $dbu)}]
            set found 0
            foreach strap $straps {
                lassign $strap x_min y_min x_max y_max
                if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
                    set half [expr {($x_max - $x_min) / 2}]
                    odb::dbBox_create $pin [$tech findLayer $layer] \
                        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
                    set found 1
                    break
                }
            }
            if {!$found} {
                error "bump point ($x, $y) of $net_name lies on no M9 strap of $database"
            }
            incr points
        }
        $pin setPlacementStatus FIRM
        set source_points($net_name) $points
    }

    # ANALYSIS
    set results {}
    foreach net {VDD VSS} {
        set stem $report_dir/$net.$pipe_load
        tee -variable report [list analyze_power_grid -net $net \
            -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv]
        if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
            || ![regexp {Total power\s*:\s*(\S+) W} $report -> power]} {
            error "no drop report for $net"
        }
        lappend results [format "grid_drop: net %s load %s drop %.2f mV %.3f %% power %.4f W sources %d loads %d taps %d" \
            $net $pipe_load [expr {$drop * 1000}] [expr {$drop / $supply * 100}] $power \
            $source_points($net) $loads [llength $taps]]
    }
    foreach line $results {
        puts $line
    }
} error]} {
    puts "grid_drop: error: $error"
    exit 1
}
