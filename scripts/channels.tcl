# usage (router shell): env LAYOUT (the top's database), BLOCK; optional ALLOWED (master patterns)

foreach name {LAYOUT BLOCK} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(LAYOUT)]} {
    error "no database $::env(LAYOUT)"
}
set max_channel_um 40.0
set aspect 2.0
set aspect_tolerance 0.01
set allowed [expr {[info exists ::env(ALLOWED)] ? $::env(ALLOWED) : {}}]

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

# outline
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set ratio [expr {$width / $height}]
set ok [expr {abs($ratio - $aspect) <= $aspect_tolerance}]
puts [format "%s outline: %.2f x %.2f um, width over height %.4f (%.2f within %.2f)" \
    [expr {$ok ? "PASS" : "FAIL"}] $width $height $ratio $aspect $aspect_tolerance]
incr failed [expr {!$ok}]

# partitions in a row from west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BLOCK)} {
        lappend partitions $inst
    }
}
if {[llength $partitions] < 2} {
    puts "FAIL channels: [llength $partitions] instances of $::env(BLOCK), so there is no channel to measure"
    exit 1
}
set partitions [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set a [$west getBBox]
    set b [$east getBBox]
    set gap [expr {([$b xMin] - [$a xMax]) / $dbu}]
    set south [expr {max([$a yMin], [$b yMin])}]
    set north [expr {min([$a yMax], [$b yMax])}]
    if {$north <= $south} {
        puts "FAIL channel [$west getName] to [$east getName]: the partitions are not side by side"
        incr failed
        continue
    }
    set ok [expr {$gap > 0 && $gap <= $max_channel_um}]
    puts [format "%s channel %s to %s: %.2f um wide (at most %.1f)" [expr {$ok ? "PASS" : "FAIL"}] \
        [$west getName] [$east getName] $gap $max_channel_um]
    incr failed [expr {!$ok}]
    lappend channels [list "[$west getName]/[$east getName]" [$a xMax] $south [$b xMin] $north]
}

# plain: no cell overlaps a channel
foreach channel $channels {
    set intruders($channel) {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(BLOCK)} {
        continue
    }
    set keep 0
    foreach pattern $allowed {
        if {[string match $pattern $master]} {
            set keep 1
        }
    }
    if {$keep} {
        continue
    }
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders($channel) "[$inst getName] ($master)"
        }
    }
}
foreach channel $channels {
    set found $intruders($channel)
    set ok [expr {[llength $found] == 0}]
    puts "[expr {$ok ? "PASS" : "FAIL"}] plain channel [lindex $channel 0]: [llength $found] cells[expr {$ok ? "" : ": [lrange $found 0 9]"}]"
    incr failed [expr {!$ok}]
}

exit [expr {$failed > 0}]
