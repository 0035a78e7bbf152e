set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm scan_mode] getNet]

# SWAP
# Each flop is replaced in place by its scan twin under the same name, so that register names still pair
# with the RTL. ASAP7's scan flops have QN only, like the flops they replace, and no reset pin.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL" || $scan_master eq ""} {
        error "scan_swap: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

# A flop left without a scan twin would break a chain. The reset synchronizers' asynchronous flops stay
# out of the chains on purpose.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
        error "scan_swap: [$inst getName] ($master_name) has no scan twin"
    }
}

# CLOCK GATE TEST PINS
# Synthesis ties the test pin of each gate it infers low, which would hold the registers behind a closed
# gate while the chains shift. Those pins move onto scan_mode, as the root gate's wrapper has it, and the
# tie cells that are left without loads go. A gate whose test pin is tied high or driven by logic would
# change function with the move, so it stops the flow.
set opened 0
set ties [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$test_mode getName]} {
        continue
    }
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
        error "scan_swap: the test pin of clock gate [$inst getName] is neither on scan_mode nor tied low"
    }
    $test_pin disconnect
    $test_pin connect $test_mode
    dict set ties [$driver getName] $net
    incr opened
}
set removed 0
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "SCAN swapped $swapped flops, moved the test pins of $opened clock gates to scan_mode, removed $removed tie cells"
