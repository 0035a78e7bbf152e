# Wires of the signal nets of a DEF, counted by layer from its NETS section. A point with a via alone
# is pin access or a layer change, and counts as a via. A layout without routing gives empty counts.
proc routed_layers {def} {
    set segments [dict create]
    set vias [dict create]
    set file [open $def]
    set inside 0
    while {[gets $file line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS\s} $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
            continue
        }
        set points [regexp -all {\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)} $rest]
        if {$points >= 2} {
            dict incr segments $layer
        }
        if {[regexp {\)\s*(\w+)\s*;?\s*$} $rest -> via] && ![string is integer $via]} {
            dict incr vias $via
        }
    }
    close $file
    return [list $segments $vias]
}

# The routing level that a via of the technology or of the DEF reaches at its top.
proc via_top_level {block via} {
    set top 0
    set found [[$block getTech] findVia $via]
    if {$found eq "NULL"} {
        set found [$block findVia $via]
    }
    if {$found eq "NULL"} {
        return 0
    }
    foreach box [$found getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
    }
    return $top
}
