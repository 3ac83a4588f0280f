# Bad copies of the placed layout

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach stage {kit spares} {
    source $root/flow/settings/$stage.tcl
}
set platform $::env(PLATFORM_DIR)
set fault $::env(FAULT)

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro [list $deskew_macro $store_macro] {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
puts "plant: $fault in a copy of $::env(PLACED_DEF)"

# Move a pin to another net, or leave it open when the net is NULL
proc reconnect {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        $iterm connect $net
    }
}

# Pick a chain flop fed straight from another flop's QN, and the first spare flop
set victim ""
set spare ""
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match $spare_prefix* [$inst getName]]} {
        if {$spare eq ""} {
            set spare $inst
        }
        continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$victim ne "" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set victim $inst
        }
    }
}
if {$victim eq ""} {
    error "plant: no chain flop fed straight from another"
}
if {[string match spare-* $fault] && $spare eq ""} {
    error "plant: no spare flop named $spare_prefix*"
}

# Break the copy
switch -- $fault {
    off-chain {
        set in [[$victim findITerm SI] getNet]
        set out [[$victim findITerm QN] getNet]
        reconnect [$victim findITerm SI] NULL
        reconnect [$victim findITerm QN] NULL
        foreach iterm [$out getITerms] {
            reconnect $iterm $in
        }
        puts "plant: [$victim getName] taken off its chain, [$in getName] joined to its loads"
    }
    off-enable {
        reconnect [$victim findITerm SE] NULL
        puts "plant: SE of [$victim getName] left open"
    }
    spare-chain {
        set in [[$victim findITerm SI] getNet]
        set link [odb::dbNet_create $block planted_spare_link]
        reconnect [$spare findITerm SI] $in
        reconnect [$spare findITerm QN] $link
        reconnect [$victim findITerm SI] $link
        puts "plant: [$spare getName] put on the chain in front of [$victim getName]"
    }
    spare-enable -
    spare-clock {
        set pin [expr {$fault eq "spare-enable" ? "SE" : "CLK"}]
        set net [[$victim findITerm $pin] getNet]
        reconnect [$spare findITerm $pin] $net
        puts "plant: $pin of [$spare getName] on [$net getName], the $pin net of [$victim getName]"
    }
    default {
        error "plant: unknown fault $fault"
    }
}
write_def $::env(BAD_DEF)
puts "plant: wrote $::env(BAD_DEF)"
