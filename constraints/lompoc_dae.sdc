# lompoc_dae timing constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode: func or shift at sign-off, flow while the layout is built
set mode func
if {[info exists ::env(LOMPOC_MODE)] && $::env(LOMPOC_MODE) ne ""} { set mode $::env(LOMPOC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift flow}} { error "lompoc_dae.sdc: unknown mode $mode" }

# Ports of one direction that match the patterns, less those that match the exceptions
proc port_group {direction patterns {exceptions {}}} {
    set group {}
    foreach port [get_ports -filter "direction == $direction" $patterns] {
        set name [get_full_name $port]
        set excepted 0
        foreach pattern $exceptions { if {[string match $pattern $name]} { set excepted 1 } }
        if {!$excepted} { lappend group $port }
    }
    if {![llength $group]} { error "port_group: no $direction port matches $patterns" }
    return $group
}

# Port groups
set core_inputs [port_group input core* core*_store_*]
set core_store_inputs [port_group input core*_store_*]
set core_outputs [port_group output core*]
set l2_inputs [port_group input l2_*]
set l2_outputs [port_group output l2_*]
set control_inputs [port_group input {rst_n scan_in*}]
set control_outputs [port_group output scan_out*]

# Clocks
# Each mode has one clock, which the clock mux passes to every register and partition.
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set clock scan_clk
} else {
    create_clock -name clk -period 1176 [get_ports clk]
    set clock clk
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode
# scan_mode selects the clock and is held in every mode. The scan enable is held in each
# sign-off mode; the flow leaves it free so that hold repair also sees the shift paths.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_mode]
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The register-file macros have a typical view only.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

set outside [at_mean_arrival $clock]

# Shift mode, with 30% of the shift period outside the block at every port
if {$mode eq "shift"} {
    set data_inputs [concat $core_inputs $core_store_inputs $l2_inputs $control_inputs]
    set data_outputs [concat $core_outputs $l2_outputs $control_outputs]
    set_input_delay {*}$outside -max 3000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 3000 $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
} else {
    # Core interfaces, north edge
    set_input_delay {*}$outside -max 470 $core_inputs
    set_input_delay {*}$outside -min 0 $core_inputs
    set_input_delay {*}$outside -max 530 $core_store_inputs
    set_input_delay {*}$outside -min 0 $core_store_inputs
    set_output_delay {*}$outside -max 470 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs

    # L2 port, south edge
    set_input_delay {*}$outside -max 640 $l2_inputs
    set_input_delay {*}$outside -min 0 $l2_inputs
    set_output_delay {*}$outside -max 640 $l2_outputs
    set_output_delay {*}$outside -min 0 $l2_outputs

    # Reset and scan pins sit beside the L2 port and get its budget.
    set_input_delay {*}$outside -max 640 $control_inputs
    set_input_delay {*}$outside -min 0 $control_inputs
    set_output_delay {*}$outside -max 640 $control_outputs
    set_output_delay {*}$outside -min 0 $control_outputs

    # The scan enable only changes between shifts, under the 10 ns scan clock, so the flow
    # gives it the whole clk period.
    if {$mode eq "flow"} {
        set_input_delay {*}$outside 0 [get_ports scan_en]
    }
}
