# usage (router shell): env LEVEL, LAYOUT, MODE (func or shift), SOURCES (folder of LEVEL.NET.vsrc),
# OUT; optional SPEF, INSTANCE_POWER (sign-off's power/instances.tsv) or ACTIVITY (.vcd or .saif)
# with ACTIVITY_SCOPE, BLOCK_POWER (instance power_mw lines for hardened blocks), BLOCK_LIB_DIR

foreach name {LEVEL LAYOUT MODE SOURCES OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out
foreach file [list $::env(LAYOUT) constraints/$level/$mode.sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# typical corner, as for the sign-off drop
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set supply_volts 1.2
read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_root/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {[info exists ::env(BLOCK_LIB_DIR)]} {
    foreach lib [glob -nocomplain $::env(BLOCK_LIB_DIR)/*_slow.lib] {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT)
set tech [ord::get_db_tech]
set kit_ohms {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        dict set kit_ohms [$layer getName] [$layer getResistance]
    }
}

read_sdc constraints/$level/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# in the router's shell set_layer_rc also rewrites the database's layer resistances, which the
# grid solver reads. setRC.tcl would leave Metal1 at ten times the kit's sheet resistance and every
# via at a tenth, so the kit's values are put back before the grid is solved.
dict for {name ohms} $kit_ohms {
    if {$ohms <= 0.0} {
        error "$name has no resistance in $::env(LAYOUT)"
    }
    [$tech findLayer $name] setResistance $ohms
}

# activity
set block [ord::get_db_block]
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set given {}
foreach name {INSTANCE_POWER ACTIVITY} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        lappend given $name
    }
}
if {[llength $given] > 1} {
    error "INSTANCE_POWER and ACTIVITY are both set"
}
set instance_watts {}
if {$given eq "INSTANCE_POWER"} {
    set table $::env(INSTANCE_POWER)
    if {![file exists $table]} {
        error "missing $table"
    }

    # the table names instances without the escapes of the database
    set by_name {}
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set channel [open $table]
    set columns [split [gets $channel] \t]
    set name_column [lsearch -exact $columns instance]
    set watts_column [lsearch -exact $columns total_w]
    if {$name_column < 0 || $watts_column < 0} {
        error "$table: no instance and total_w columns in '$columns'"
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields $name_column]
        set watts [lindex $fields $watts_column]
        if {[llength $fields] != [llength $columns] || ![string is double -strict $watts]} {
            error "$table: unread line '$line'"
        }
        if {![dict exists $by_name $name]} {
            error "$table names $name, which $::env(LAYOUT) does not hold"
        }
        set inst [dict get $by_name $name]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        dict set instance_watts [$inst getName] $watts
    }
    close $channel
    set unlisted [expr {[dict size $by_name] - [dict size $instance_watts]}]
    if {$unlisted > 0} {
        error "$table leaves out $unlisted instances of $::env(LAYOUT)"
    }
    set activity "the workload's, as power per instance from $table"
} elseif {$given eq "ACTIVITY"} {
    set scope [expr {[info exists ::env(ACTIVITY_SCOPE)] ? $::env(ACTIVITY_SCOPE) : ""}]
    if {[string match *.saif $::env(ACTIVITY)]} {
        read_saif -scope $scope $::env(ACTIVITY)
    } else {
        read_vcd -scope $scope $::env(ACTIVITY)
    }
    set activity "from $::env(ACTIVITY)"
} elseif {$mode eq "shift"} {
    # random patterns change half the flops at each 25 MHz shift edge, and the logic behind them
    # about as often; the group clocks run at their own period from the constraints. Densities
    # are in transitions per ns, the constraints' time unit.
    set_power_activity -global -density 0.0125 -duty 0.5
    set activity "ESTIMATE: $flops flops and their logic at half the 25 MHz shift rate (12.5e6 transitions/s), clocks at 40 ns"
} else {
    # samples toggle about half their bits each cycle, control logic far less
    set_power_activity -global -density 0.0319 -duty 0.5
    set activity "ESTIMATE: every signal net at a quarter of the 127.5 MHz core clock (31.9e6 transitions/s)"
}

# hardened blocks draw their own run's power
set block_mw 0.0
if {[info exists ::env(BLOCK_POWER)] && $::env(BLOCK_POWER) ne ""} {
    set channel [open $::env(BLOCK_POWER)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> instance milliwatts]} {
            if {[$block findInst $instance] eq "NULL"} {
                error "BLOCK_POWER names $instance, which $::env(LAYOUT) does not hold"
            }
            set_pdnsim_inst_power -inst $instance -power [expr {$milliwatts * 1e-3}]
            set block_mw [expr {$block_mw + $milliwatts}]
            dict set instance_watts $instance [expr {$milliwatts * 1e-3}]
        } elseif {[string trim $line] ne ""} {
            error "BLOCK_POWER: unread line '$line'"
        }
    }
    close $channel
}

if {$given eq "INSTANCE_POWER"} {
    set power_mw 0.0
    foreach watts [dict values $instance_watts] {
        set power_mw [expr {$power_mw + 1e3 * $watts}]
    }
} else {
    report_power > $out/power.rpt
    set total_w 0.0
    set channel [open $out/power.rpt]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total_w]} {
            break
        }
    }
    close $channel
    if {$total_w == 0.0} {
        error "no total in $out/power.rpt"
    }
    set power_mw [expr {$total_w * 1e3 + $block_mw}]
}

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "mode $mode"
puts $summary "layout $::env(LAYOUT)"
puts $summary "parasitics $parasitics"
puts $summary "activity $activity"
puts $summary "flops $flops"
puts $summary [format "power_mw %.3f" $power_mw]
puts $summary [format "block_power_mw %.3f" $block_mw]
puts $summary "resistance [join [lmap name {Metal1 Via1 Metal5 TopVia1 TopMetal1} {list $name [dict get $kit_ohms $name]}]]"

# static drop from the listed sources
foreach net_name {VDD VSS} {
    set vsrc $::env(SOURCES)/$level.$net_name.vsrc
    if {![file exists $vsrc]} {
        error "missing sources $vsrc"
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.rpt
    set worst_mv -1.0
    set channel [open $out/$net_name.voltage.csv]
    set header [split [gets $channel] ,]
    set column [lsearch -regexp $header {(?i)voltage}]
    set x_column [lsearch -regexp $header {(?i)^x}]
    set y_column [lsearch -regexp $header {(?i)^y}]
    if {$column < 0 || $x_column < 0 || $y_column < 0} {
        error "no voltage or location columns in $out/$net_name.voltage.csv: $header"
    }
    set nodes 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields $column]
        set drop [expr {1e3 * ($net_name eq "VDD" ? $supply_volts - $volts : $volts)}]
        if {$drop > $worst_mv} {
            set worst_mv $drop
            set worst_at [format "%s (%.1f, %.1f)" [lindex $fields 0] [lindex $fields $x_column] [lindex $fields $y_column]]
        }
        incr nodes
    }
    close $channel
    if {$nodes == 0} {
        error "no nodes in $out/$net_name.voltage.csv"
    }
    puts $summary [format "drop_%s_mv %.3f" $net_name $worst_mv]
    puts $summary [format "drop_%s_pct %.4f" $net_name [expr {$worst_mv / 10.0 / $supply_volts}]]
    puts $summary "worst_$net_name $worst_at"
}
puts $summary "supply_volts $supply_volts"
close $summary
puts [read [open $out/summary.txt]]
