# =============================================================================
# handoff_netlist.tcl : routed netlist without fill cells
# =============================================================================

set database $::env(NETLIST_DATABASE)
set netlist  $::env(NETLIST_OUT)
read_db $database
set block [ord::get_db_block]

# -------------------------------------------------------------------- fill
# Fill and decap cells have supply pins alone and no function, so their
# masters are left out. Antenna diodes have a signal pin and stay.
set fill {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {[llength $signals] || [$master isBlock]} {
        incr kept
    } else {
        dict incr fill [$master getName]
    }
}

# -------------------------------------------------------------------- netlist
write_verilog -remove_cells [dict keys $fill] $netlist

# Every instance that is kept stands in the netlist, and no fill cell does.
# The module header is counted with the instances.
set file [open $netlist]
set text [read $file]
close $file
set written [expr {[regexp -all -line {^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(} $text] - 1}]
set left [lmap name [dict keys $fill] { if {[string first "$name " $text] < 0} continue; set name }]
if {$written != $kept || [llength $left]} {
    file delete $netlist
    error "netlist $netlist holds $written instances against $kept kept, fill masters left in: $left"
}
puts "netlist: $netlist from $database, $kept instances, left out [join [lmap {name count} $fill { format "%d %s" $count $name }] {, }]"
