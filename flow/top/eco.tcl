# Top closure on the routed database

source [file join [file dirname [info script]] settings.tcl]
source $root/flow/common/checks.tcl
source [file join [file dirname [info script]] reports.tcl]
set_thread_count $thread_count

# Load the routed top at SS and FF
define_corners slow fast
foreach lib [concat $slow_libs $slvt_slow_libs [list $slice_slow_lib]] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $slvt_fast_libs [list $slice_fast_lib]] {
    read_liberty -corner fast $lib
}
read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extract, read the constraints again and free scan_en, as in the route stage's repair
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing -exact
read_checked_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The router's extraction reads the long nets into the slices, which cross the south slices on M7,
# faster than sign-off's: on top x4 the flow read +15.3 ps where sign-off found -7.3 ps on
# u_buffer1.grant_request[173] to u_slice7/req_tag[15]. Derate the late delay of the nets within
# three cells of a slice's inputs by a further fifth, so that the repair keeps that time in hand.
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "direction == input"]
set slice_input_nets [get_nets -of_objects [get_fanin -to $slice_inputs -flat -levels 3]]
set_timing_derate -late -net_delay 1.25 $slice_input_nets
puts "eco: late net derate of 1.25 on [llength $slice_input_nets] nets into the slices"
report_stage_timing routed
report_check_types -max_slew -max_capacitance -violators > $build_dir/4_eco_before.rpt

# A slice input whose slew the router's extraction reads above a fraction of the slice view's
# limit gets a buffer beside its pin, on the side of its driver, in the channel between the slice
# rows or at the strip's edge. On top x6, sign-off read u_slice6/req_port[1] at 308 ps against
# the view's 279 ps: a BUFx24 at the strip drives it over 153 um of wire across the south slice,
# the router's extraction read 269 ps (96% of the limit), and the repairs left it. The next
# slice input read 59%.
set slice_input_slew_fraction 0.75
set slice_input_buffer BUFx12f_ASAP7_75t_SL
set slice_input_buffer_offset 2.0

# Each input pin's limit in the slow slice view, by pin name
proc slice_pin_limits {view} {
    set limits [dict create]
    set stream [open $view]
    set pin {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne {} && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set limits $pin $limit
            set pin {}
        }
    }
    close $stream
    return $limits
}

# Buffer every slice input over the fraction of its limit, and return how many were buffered
proc buffer_slow_slice_inputs {} {
    set limits [slice_pin_limits $::slice_slow_lib]
    if {[dict size $limits] == 0} {
        error "eco: no input limits in $::slice_slow_lib"
    }
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set made 0
    foreach pin $::slice_inputs {
        set port [get_property $pin name]
        if {![dict exists $limits $port]} {
            continue
        }
        set slew [get_property $pin slew_max]
        set limit [dict get $limits $port]
        if {$slew <= $::slice_input_slew_fraction * $limit} {
            continue
        }
        set inst [$block findInst [get_property [get_property $pin instance] full_name]]
        set iterm [$inst findITerm $port]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set driver_inst [$block findInst [get_property [get_property $driver instance] full_name]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        lassign [$driver_inst getLocation] dx dy
        set step [expr {$dy / double($units) < $y ? -$::slice_input_buffer_offset : $::slice_input_buffer_offset}]
        set buffer [insert_buffer -buffer_cell $::slice_input_buffer -load_pins [list $pin] \
            -location [list $x [expr {$y + $step}]] -buffer_name slice_input_buf -net_name slice_input_net]
        puts [format "eco: %s read %.1f ps against %.1f ps, buffered by %s" [get_full_name $pin] $slew $limit \
            [get_full_name $buffer]]
        incr made
    }
    return $made
}

# Every input port must reach the top's logic through a buffer, which sign-off judges. Logic
# rebuilt in routing joined core0_rsp_ready's own net in top x9, so each such port gets a buffer
# just inside its pin, and the port nets are left alone after that.
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_buffer_inset 2.0

# Input ports, clocks aside, whose net reaches a cell other than a buffer or the kit's delay cells,
# which are buffers too
proc bare_top_inputs {} {
    set bare {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk pclk}} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
            if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend bare $name
                break
            }
        }
    }
    return $bare
}

proc buffer_bare_top_inputs {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inset [expr {round($::port_buffer_inset * $units)}]
    foreach name [bare_top_inputs] {
        set box [[$block findBTerm $name] getBBox]
        set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
        set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net $name \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name port_buf -net_name port_net]
        puts "eco: input $name joined logic without a buffer, buffered by [get_full_name $buffer]"
    }
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {clk pclk}} {
            set_dont_touch [get_full_name $port]
        }
    }
}

# Repair slew and load on the extracted routes, route the edits, and repair timing again
# The route stage's repair on extracted routes spent its rounds on setup once it aimed for 15 ps,
# and left a BUFx5 driving 32 SE pins of the scan_en tree across the strip at 1.1 ns of slew.
set eco_markers -1
run_hook eco
if {[llength [bare_top_inputs]] > 0} {
    error "eco: inputs still join logic without a buffer: [bare_top_inputs]"
}
report_stage_timing eco
report_utilization eco
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators > $build_dir/4_eco_electrical.rpt
write_db $build_dir/4_eco.odb

# Stop on a marker or a slew or load violation left
if {$eco_markers != 0} {
    error "eco: $eco_markers routing markers left"
}
if {[file size $build_dir/4_eco_electrical.rpt] > 0} {
    error "eco: slew or load violations left, see $build_dir/4_eco_electrical.rpt"
}
puts "eco: no markers and no slew or load violations left"
