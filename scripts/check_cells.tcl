set channel_def build/msrx_channel/place.def
set top_def build/msrx_top/place.def
set channel_lef build/msrx_channel/views/msrx_channel.lef
foreach {variable name} {channel_def CHANNEL_DEF top_def TOP_DEF channel_lef CHANNEL_LEF} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

# TARGETS
set max_slvt 28.0
set channels 6
set estimate 335000

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Each level is read into a database of its own, so that one session sees both.
proc read_level {def lefs} {
    global platform
    if {![file readable $def]} {
        error "no such file"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        odb::read_lef $db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL" || $chip eq "" || [$chip getBlock] eq "NULL"} {
        error "no design in it"
    }
    return [$chip getBlock]
}

# Standard cells count with their taps, as in the floorplan check, and without fill. Macros count in the
# total, the partitions of the top do not, since their cells are counted at their own level.
proc count_cells {block} {
    set counts [dict create cells 0 slvt 0 macros 0 unplaced 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "msrx_channel" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            dict incr counts unplaced
        }
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts cells
            if {$flavour eq "SL"} {
                dict incr counts slvt
            }
        }
    }
    return $counts
}

set levels {}
foreach {level def lefs} [list msrx_channel $channel_def \
                              [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_64x64.lef] \
                              msrx_top $top_def [list $channel_lef]] {
    if {[catch {set block [read_level $def $lefs]} message]} {
        fail "cannot read $def: $message"
        continue
    }
    dict set levels $level [count_cells $block]
}
if {[dict size $levels] != 2} {
    puts "check_cells: $failures failures"
    exit 1
}

# SLVT SHARE
set total_cells 0
set total_slvt 0
foreach level {msrx_channel msrx_top} {
    set copies [expr {$level eq "msrx_channel" ? $channels : 1}]
    set cells [dict get $levels $level cells]
    set slvt [dict get $levels $level slvt]
    set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    if {$cells == 0 || $share > $max_slvt} {
        fail [format "%s: SLVT is %.1f%% of %d cells, over %.1f%%" $level $share $cells $max_slvt]
    } else {
        puts [format "ok   %s: SLVT %.1f%% of %d cells (at most %.1f%%)" $level $share $cells $max_slvt]
    }
    if {[dict get $levels $level unplaced]} {
        fail "$level: [dict get $levels $level unplaced] cells are not placed"
    }
    incr total_cells [expr {$copies * $cells}]
    incr total_slvt [expr {$copies * $slvt}]
}
set share [expr {100.0 * $total_slvt / $total_cells}]
if {$share > $max_slvt} {
    fail [format "SLVT is %.1f%% of all %d cells, over %.1f%%" $share $total_cells $max_slvt]
} else {
    puts [format "ok   SLVT %.1f%% of all %d cells, the top and %d channels (at most %.1f%%)" \
        $share $total_cells $channels $max_slvt]
}

# PLACED CELLS IN ALL
# The specification gives an estimate, not a limit, so the count is only reported.
set channel_all [expr {[dict get $levels msrx_channel cells] + [dict get $levels msrx_channel macros]}]
set top_all [expr {[dict get $levels msrx_top cells] + [dict get $levels msrx_top macros]}]
set placed [expr {$top_all + $channels * $channel_all}]
puts [format "note placed cells in all %d (top %d, %d channels of %d), %+.0f%% against the estimate of %d" \
    $placed $top_all $channels $channel_all [expr {100.0 * ($placed - $estimate) / $estimate}] $estimate]

puts "check_cells: $failures failures"
exit [expr {$failures ? 1 : 0}]
