# ==============================================================================
# reset_clear.tcl    Core reset to the cleared toggles that the core reads
# ==============================================================================

# A core reset must clear each request toggle that the core reads before the
# core, out of a short reset, first samples it at the third clk edge after
# rst_n rises. The path from the fall of rst_n to the core's synchronizer
# must pass through each toggle's own reset pin, so a toggle cleared at a
# clock edge has no such path and fails.

set out      $::env(RESET_CLEAR_OUT)
set period   $::env(CORE_PERIOD_NS)
set pulse    3.0
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_lib      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
suppress_msg 1010
file mkdir $out

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

read_liberty $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(RESET_CLEAR_LANE_LIB)
read_verilog $::env(RESET_CLEAR_NETLIST)
link_design fse_top
read_spef $::env(RESET_CLEAR_SPEF)

# Arrivals count from the fall of rst_n at the pin, with the late derate of
# the constraints. Clocks play no part, since the toggles clear without one.
set_timing_derate -late 1.05
set_input_delay 0 [get_ports rst_n]
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------------------
# Toggles and their paths
# ------------------------------------------------------------------------------

# The core's setup at its synchronizer and the skew between that flop and the
# core's reset synchronizer are taken as 1 ns, more than the slow Liberty's
# setup (under 0.3 ns) and the flat skew of the core clock (under 0.45 ns).
set bound [expr {$pulse + 2.0 * $period - 1.0}]
set failed 0
# The bridge's toggle as the core reads it drives the core's synchronizer,
# through buffers where the wire is long. The TAP's reaches it through the
# gate that holds the core's copy clear during a TAP reset, so it is found by
# name.
proc toggle_of {sync_pin name_pattern} {
    if {$name_pattern ne ""} {
        return [get_cells -quiet $name_pattern]
    }
    set pin $sync_pin
    for {set step 0} {$step < 8} {incr step} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set cell [get_cells -quiet -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            return $cell
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return {}
}

foreach {pattern toggle_pattern} {*u_ahb_regs.u_request.meta* {} *u_mbist.u_tap_request.meta* *u_jtag_tap.bist_request*} {
    set sync [get_cells -quiet $pattern]
    if {[llength $sync] != 1} {
        puts "FAIL reset_clear: $pattern matches [llength $sync] cells"
        set failed 1
        continue
    }
    set sync_name [get_full_name $sync]
    set data_pin [get_pins -of_objects $sync -filter "direction == input && lib_pin_name == D"]
    set toggle [toggle_of $data_pin $toggle_pattern]
    if {[llength $toggle] != 1} {
        puts "FAIL reset_clear: the toggle of $sync_name is not one cell ([llength $toggle])"
        set failed 1
        continue
    }
    set toggle_name [get_full_name $toggle]
    set reset_pin [get_pins -quiet $toggle_name/RESET_B]
    if {$reset_pin eq ""} {
        puts "FAIL reset_clear: the toggle $toggle_name of $sync_name has no reset pin"
        set failed 1
        continue
    }
    set paths [find_timing_paths -fall_from [get_ports rst_n] -through $reset_pin -to $data_pin \
                   -path_delay max -unconstrained -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL reset_clear: no path from the fall of rst_n through $toggle_name/RESET_B to $sync_name"
        set failed 1
        continue
    }
    set arrival [get_property [lindex $paths 0] arrival]
    report_checks -fall_from [get_ports rst_n] -through $reset_pin -to $data_pin -unconstrained \
        -fields {slew cap input_pins} -digits 3 > $out/[regsub -all {[^A-Za-z0-9_]} $toggle_name _].rpt
    set verdict [expr {$arrival <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s reset_clear: %s clears %s %.3f ns after rst_n falls, bound %.3f ns" \
              $verdict $toggle_name $sync_name $arrival $bound]
}
if {$failed} {
    exit 1
}
