# ==============================================================================
# fill_extract.tcl    Extraction of one level with or without fill
# ==============================================================================

# Runs as the flow's extraction step does: the final DEF on the level's
# abstracts, the flow's rules, one extraction, and each corner's SPEF
# scaled from it. With FILL_SHAPES set, the fill boxes in that file are
# added to VSS as special wires, so that the extractor takes them as
# grounded neighbours. With FILL_WIRES set, the session only writes the
# signal wires' boxes and ends.

set level $::env(FILL_LEVEL)
set out   $::env(FILL_OUT)
file mkdir $out

if {$level eq "lane"} {
    source [file join [file dirname [info script]] .. flow lane common.tcl]
    read_physical_libraries
    set rules $platform/rcx_patterns.rules
} elseif {$level eq "top"} {
    source [file join [file dirname [info script]] .. flow top settings.tcl]
    read_abstracts
    set rules $platform_dir/rcx_patterns.rules
} else {
    error "unknown level $level"
}
read_def $build_dir/final.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Signal wires
# ------------------------------------------------------------------------------

# Every routed shape of a net that is neither power nor ground, via
# enclosures included, as 'LAYER x0 y0 x1 y1' in database units
if {[info exists ::env(FILL_WIRES)] && $::env(FILL_WIRES) ne ""} {
    set file   [open $::env(FILL_WIRES) w]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    set count  0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {![$shape isVia]} {
                    puts $file "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                    incr count
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    puts $file "[$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
                    incr count
                }
            }
        }
    }
    close $file
    puts "signal wires: $count shapes of $level to $::env(FILL_WIRES)"
    puts "fill extraction finished"
    exit
}

# ------------------------------------------------------------------------------
# Fill as grounded metal
# ------------------------------------------------------------------------------

set added 0
if {[info exists ::env(FILL_SHAPES)] && $::env(FILL_SHAPES) ne ""} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL"} {
        error "$level has no VSS net to tie the fill to"
    }
    set special [odb::dbSWire_create $ground ROUTED]
    set file [open $::env(FILL_SHAPES)]
    while {[gets $file line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![info exists layers($name)]} {
            set layers($name) [$tech findLayer $name]
            if {$layers($name) eq "NULL"} {
                error "fill on $name, which the technology does not have"
            }
        }
        odb::dbSBox_create $special $layers($name) $x0 $y0 $x1 $y1 FILLWIRE
        incr added
    }
    close $file
    if {!$added} {
        error "$::env(FILL_SHAPES) holds no fill"
    }
}
puts "fill: $added shapes added to VSS in $level"

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
foreach corner {slow fast} {
    write_corner_spef $out/extracted.spef $corner $out/$corner.spef
}
puts "parasitics: $out/slow.spef and fast.spef from $build_dir/final.def with $added fill shapes"
puts "fill extraction finished"
