#!/usr/bin/env tclsh
# usage: flow_gate.tcl LEVEL STAGE

lassign $argv level stage
set reports build/$level/reports

proc read_metrics {file} {
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
    set channel [open $file]
    set metrics [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
            dict set metrics $key $value
        } elseif {[string trim $line] ne ""} {
            puts "FAIL $file: unparsed line '$line'"
            exit 1
        }
    }
    close $channel
    return $metrics
}

# open items of this level
set pending {}
set channel [open signoff/pending]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $channel
proc listed {key} {
    foreach row $::pending {
        if {[string match $row $key] || [string match "$key:*" $row]} {
            return 1
        }
    }
    return 0
}

set failed 0
proc judge {key ok detail} {
    if {$ok} {
        puts "PASS $key: $detail"
    } elseif {[listed $key]} {
        puts "OPEN $key: $detail (listed in signoff/pending)"
    } else {
        puts "FAIL $key: $detail"
        incr ::failed
    }
}

# Slack is read from the last stage that times every mode at both corners on sign-off's
# extraction, the power recovery or else the routed ECO, where the level runs one before the stage
# judged. The last stage's own figure times one mode on the router's own timer: on release 1.5's
# top it read -0.041 ns on fe1_rep[0] where the recovery read +0.059 ns and sign-off +0.058 ns.
set timing_stage $stage
if {$stage in {fill final}} {
    foreach later {eco recover} {
        if {[file exists $reports/$later.metrics]} {
            set timing_stage $later
        }
    }
}
set metrics [read_metrics $reports/$timing_stage.metrics]
foreach key {worst_setup_slack_ns hold_ns} {
    if {![dict exists $metrics $key]} {
        puts "FAIL $reports/$timing_stage.metrics has no $key"
        exit 1
    }
}
set setup [dict get $metrics worst_setup_slack_ns]
set hold [dict get $metrics hold_ns]
judge $level:slack [expr {$setup >= 0.0 && $hold >= 0.0}] "setup $setup ns, hold $hold ns at $timing_stage"

# router violations, once the level is routed, from the last routing that stands: the power
# recovery's or the routed ECO's last kept round where one was kept, else the route stage
if {$stage in {route fill final}} {
    set file $reports/route_drc.rpt
    foreach later {eco recover} {
        if {$stage ne "route" && [file exists $reports/${later}_drc.rpt]} {
            set file $reports/${later}_drc.rpt
        }
    }
    if {![file exists $file]} {
        puts "FAIL $file is missing"
        exit 1
    }
    set channel [open $file]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    judge $level:routing [expr {$violations == 0}] "$violations router violations"
} else {
    judge $level:routing 0 "not routed, the flow stops at $stage"
}

exit [expr {$failed > 0}]
