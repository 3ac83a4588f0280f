# Change record of a metal-only change

# Read the record into a dict: revision, budget, new nets, connections (instance, pin, target) and other lines
proc read_change_record {path} {
    set record [dict create revision "" budget_cells 0 budget_clusters 0 nets {} connections {} \
        revision_loads {} chains {} registers {}]
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [split [regsub -all {\s+} $line " "] " "]
        switch -- [lindex $words 0] {
            revision {
                dict set record revision [expr {[lindex $words 1]}]
            }
            budget_cells - budget_clusters {
                dict set record [lindex $words 0] [lindex $words 1]
            }
            net {
                dict lappend record nets [lindex $words 1]
            }
            connect {
                if {[llength $words] != 4} {
                    error "change record line $number: connect takes an instance, a pin and a net"
                }
                dict lappend record connections [lrange $words 1 3]
            }
            revision_load {
                dict lappend record revision_loads [lrange $words 1 3]
            }
            chain {
                dict lappend record chains [lrange $words 1 2]
            }
            register {
                if {[llength $words] != 3} {
                    error "change record line $number: register takes a spare flip-flop and an RTL register"
                }
                dict lappend record registers [lrange $words 1 2]
            }
            default {
                error "change record line $number: unknown record '[lindex $words 0]'"
            }
        }
    }
    close $file
    return $record
}

# Instance terminal from an instance name and a pin name, or an error
proc record_iterm {block instance_name pin_name} {
    set instance [$block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "change record: no instance $instance_name"
    }
    set iterm [$instance findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "change record: no pin $pin_name on $instance_name"
    }
    return $iterm
}

# Net that a target names: a new net of the record, or =INSTANCE/PIN for the net on that pin now
proc record_target_net {block target} {
    if {[string index $target 0] eq "="} {
        set slash [string last / $target]
        set net [[record_iterm $block [string range $target 1 [expr {$slash - 1}]] \
            [string range $target [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL"} {
            error "change record: $target is on no net"
        }
        return $net
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        error "change record: no net $target"
    }
    return $net
}

# Apply the record to the open block: every reference is resolved first, then the pins move. Returns the names
# of the nets whose pins changed, the new ones included.
proc apply_change_record {block record} {
    foreach name [dict get $record nets] {
        if {[$block findNet $name] ne "NULL"} {
            error "change record: net $name is already in the base"
        }
    }
    set moves {}
    foreach connection [dict get $record connections] {
        lassign $connection instance_name pin_name target
        set iterm [record_iterm $block $instance_name $pin_name]
        if {[string index $target 0] eq "="} {
            lappend moves [list $iterm [record_target_net $block $target]]
        } else {
            lappend moves [list $iterm $target]
        }
    }

    foreach name [dict get $record nets] {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }

    set changed [dict create]
    foreach move $moves {
        lassign $move iterm target
        if {[string match *dbNet $target]} {
            set net $target
        } else {
            set net [$block findNet $target]
        }
        set old [$iterm getNet]
        [$iterm getInst] setDoNotTouch 0
        $net setDoNotTouch 0
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set changed [$old getName] 1
            $iterm disconnect
        }
        $iterm connect $net
        dict set changed [$net getName] 1
    }
    return [dict keys $changed]
}
