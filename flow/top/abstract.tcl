# =============================================================================
# abstract.tcl : abstract view of the top for chip integration
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_db $build_dir/final.odb
set views $build_dir/views
file mkdir $views

# -------------------------------------------------------------------- abstract
# The top uses every routing layer of the kit, from the Metal1 rails to the
# TopMetal2 straps, and each is blocked over the whole outline. The supply
# pins are the TopMetal2 straps and ring, where the chip grid joins.
set lef $views/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef

# The keep-out holds nothing of the block below TopMetal2, so the chip may
# place its monitor there: each layer's outline obstruction below TopMetal2
# is cut into four rectangles round it.
lassign [lmap value [keepout_box] { to_microns $value }] keepout_left keepout_bottom keepout_right keepout_top
set file [open $lef]
set text [read $file]
close $file
set area [[ord::get_db_block] getDieArea]
lassign [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] { to_microns $value }] die_left die_bottom die_right die_top
set around [list \
    [list $die_left $die_bottom $die_right $keepout_bottom] \
    [list $die_left $keepout_top $die_right $die_top] \
    [list $die_left $keepout_bottom $keepout_left $keepout_top] \
    [list $keepout_right $keepout_bottom $die_right $keepout_top]]
set cut 0
set lines {}
set layer ""
set section ""
foreach line [split $text \n] {
    set words [string map {; ""} [string trim $line]]
    if {[lindex $words 0] eq "OBS"} { set section obstruction }
    if {[lindex $words 0] eq "END" && $section eq "obstruction"} { set section "" }
    if {$section eq "obstruction" && [lindex $words 0] eq "LAYER"} { set layer [lindex $words 1] }
    if {$section eq "obstruction" && [lindex $words 0] eq "RECT" && $layer ne "TopMetal2"
        && [lindex $words 1] == $die_left && [lindex $words 2] == $die_bottom
        && [lindex $words 3] == $die_right && [lindex $words 4] == $die_top} {
        foreach box $around { lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box] }
        incr cut
        continue
    }
    lappend lines $line
}
set file [open $lef w]
puts -nonewline $file [join $lines \n]
close $file

# -------------------------------------------------------------------- read back
set file [open $lef]
set lines [split [read $file] \n]
close $file

set blocked {}
set pin ""
set section ""
foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set section pin }
        OBS   { set section obstruction }
        USE   { if {$section eq "pin"} { dict set use $pin [lindex $words 1] } }
        END   { if {$section eq "obstruction" || [lindex $words 1] eq $pin} { set section "" } }
        LAYER {
            set layer [lindex $words 1]
            if {$section eq "obstruction"} { lappend blocked $layer }
            if {$section eq "pin"} { dict lappend pin_layers $pin $layer }
        }
        RECT {
            if {$section eq "pin"} { dict lappend pin_shapes $pin [list $layer {*}[lrange $words 1 4]] }
        }
    }
}

# -------------------------------------------------------------------- checks
set faults {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend faults "[$layer getName] is not blocked"
    }
}
if {$cut != [llength $blocked] - 1} { lappend faults "the keep-out is opened on $cut layers, not on all [expr {[llength $blocked] - 1}] below TopMetal2" }
foreach {name kind} {VDD POWER VSS GROUND} {
    if {![dict exists $use $name] || [dict get $use $name] ne $kind} {
        lappend faults "no $kind pin $name"
    } elseif {[lsort -unique [dict get $pin_layers $name]] ne "TopMetal2"} {
        lappend faults "$name has pin shapes off TopMetal2: [lsort -unique [dict get $pin_layers $name]]"
    }
}
dict for {name layers} $pin_layers {
    if {$name ni {VDD VSS} && "TopMetal2" in $layers} { lappend faults "signal pin $name on TopMetal2" }
}

# Each supply tap that sign-off feeds lies on a pin shape of its own rail.
set file [open $build_dir/$design_name.sources.toml]
set sources [read $file]
close $file
foreach name {VDD VSS} {
    if {![regexp "sources\\.$name = \\\[(\[^\n\]*)\\\]" $sources -> points]} {
        lappend faults "no $name taps in $build_dir/$design_name.sources.toml"
        continue
    }
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
        set covered 0
        foreach shape [dict get $pin_shapes $name] {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer eq $layer && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { set covered 1 }
        }
        if {!$covered} { lappend faults "the $name tap at $x $y lies on no $layer pin shape" }
    }
}

if {[llength $faults]} {
    file delete $lef
    error "stage stopped: the abstract is not fit for integration:\n  [join $faults "\n  "]"
}
puts "abstract: $lef from final, blocked [join $blocked {, }], supply pins on TopMetal2, [dict size $pin_layers] pins"
