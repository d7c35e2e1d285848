# ==============================================================================
# netlist.tcl    ECO 2's edits on the released routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
read_db $eco2_start
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "stage stopped: the edits name cell $name, which the database does not have" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "stage stopped: the edits name net $name, which the database does not have" }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "stage stopped: [$inst getName] has no pin $pin" }
    return $iterm
}

# A tie net loses its hold when a pin leaves it or joins it, and so does the
# spare that the pin belongs to. Nothing else held is let go.
proc free {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::freed [$object getName]
    }
}

proc attach {inst pin net} {
    set iterm [find_pin $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        free $old
        $iterm disconnect
    }
    free $net
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set freed {}
set reroute {}
set file [open $eco2_edits]
set edits [split [string trim [read $file]] \n]
close $file

foreach edit $edits {
    set fields [split $edit \t]
    switch -- [lindex $fields 0] {
        spare {
            free [find_inst [lindex $fields 1]]
        }
        add_net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} { error "stage stopped: net [lindex $fields 1] exists" }
            odb::dbNet_create $block [lindex $fields 1]
        }
        cut {
            lassign $fields kind name pin
            set iterm [find_pin [find_inst $name] $pin]
            set tie [$iterm getNet]
            if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
                error "stage stopped: $name/$pin is not on a spare tie"
            }
            free $tie
            $iterm disconnect
        }
        connect - move {
            lassign $fields kind name pin net
            attach [find_inst $name] $pin [find_net $net]
        }
        tie {
            lassign $fields kind name pin tie_cell
            set tie [find_inst $tie_cell]
            free $tie
            set output [lindex [lmap i [$tie getITerms] { if {[$i isOutputSignal]} { set i } else continue }] 0]
            attach [find_inst $name] $pin [$output getNet]
        }
        release {
            lassign $fields kind name pin
            set iterm [find_pin [find_inst $name] $pin]
            set net [$iterm getNet]
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        reroute {
            lappend reroute [lindex $fields 1]
        }
        default { error "stage stopped: unread edit: $edit" }
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every changed net keeps one driver, and no spare input is left open.
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set drivers [llength [lmap i [$net getITerms] { if {[$i isOutputSignal]} { set i } else continue }]]
    if {$drivers != 1} { error "stage stopped: net $name has $drivers drivers" }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "stage stopped: spare input [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

puts "Freed from dont-touch: [join $freed {, }]"
puts "Nets to route again: [llength $reroute]"
write_db $eco2_dir/eco2_1_netlist.odb
write_def $eco2_dir/eco2_1_netlist.def
set file [open $eco2_dir/reroute.txt w]
puts $file [join $reroute \n]
close $file
