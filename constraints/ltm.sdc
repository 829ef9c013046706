# Tone mapper constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
    set ltm_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set ltm_mode $::env(SIGNOFF_MODE)
} else {
    set ltm_mode func
}
if {$ltm_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $ltm_mode"
}

# Core clock
if {$ltm_mode eq "func"} {
    set ltm_clock clk
    create_clock -name clk -period 1000 [get_ports clk]

    # Hold the block out of test so that the clock mux passes clk and every clock gate follows its enable.
    set_case_analysis 0 [get_ports test_mode]
    # Keep the scan flops on their functional data input.
    set_case_analysis 0 [get_ports scan_en]

    set ltm_input_delay 400
    set ltm_output_delay 450
    set ltm_idle_clock scan_clk
}

# Test clock
if {$ltm_mode eq "shift"} {
    set ltm_clock scan_clk
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]

    # Select scan_clk at the clock mux and open every clock gate, as the tester does.
    set_case_analysis 1 [get_ports test_mode]
    # Shift through the scan inputs of every flop.
    set_case_analysis 1 [get_ports scan_en]

    set ltm_input_delay 2000
    set ltm_output_delay 2000
    set ltm_idle_clock clk
}

set_clock_uncertainty -setup 30 [get_clocks $ltm_clock]
set_clock_uncertainty -hold 8 [get_clocks $ltm_clock]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAM macros to 10% because their Liberty is a single typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# Hold the output ports to the library's own 320 ps, which the timer applies to cell pins only.
set_max_transition 320 [all_outputs]

# Input stream, output stream and scan ports
# The other mode's clock port only reaches the deselected input of the clock mux, so it is budgeted like data.
set ltm_inputs [get_ports [list rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready scan_in[*] $ltm_idle_clock]]
set ltm_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[*]}]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set ltm_outside [at_mean_arrival $ltm_clock]
set_input_delay {*}$ltm_outside -max $ltm_input_delay $ltm_inputs
set_input_delay {*}$ltm_outside -min 0 $ltm_inputs
set_output_delay {*}$ltm_outside -max $ltm_output_delay $ltm_outputs
set_output_delay {*}$ltm_outside -min 0 $ltm_outputs
