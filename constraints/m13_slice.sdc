source /opt/signoff/sdc.tcl

# MODE
# func by default; sign-off names the mode in SIGNOFF_MODE, as a Tcl or an environment variable.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "unknown mode '$mode'"
}

# Synthesis keeps the units as modules and joins their inner names with '/'; the flat netlist uses '.'.
if {[info exists ::unit_separator]} {
    set sep $::unit_separator
} else {
    set sep .
}

# CLOCKS
if {$mode eq "func"} {
    create_clock -name clk -period 7.348 [get_ports clk]
    create_clock -name pclk -period 20.0 [get_ports pclk]
} else {
    # The tester drives both clocks in phase at 25 MHz, so clk and pclk are timed as related clocks
    # and every chain link, lockup latches included, keeps its hold check.
    create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
    create_clock -name pclk -period 40.0 -waveform {0 20} [get_ports pclk]
}
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
set test_value [expr {$mode eq "shift" ? 1 : 0}]

# scan_mode selects the raw reset pins in place of the reset synchronizers, and is 0 in func and 1 in shift.
set_case_analysis $test_value [get_ports scan_mode]

# scan_en selects the chain inputs of the scan flops and opens the clock gates, and is 0 in func and 1 in shift.
set_case_analysis $test_value [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE PORTS
set core [at_mean_arrival clk]

set drop_inputs [get_ports {drop_data[*] drop_par drop_spe drop_c1j1v1 drop_valid ds3_1_req ds3_2_req ds3_3_req}]
set_input_delay {*}$core -max 3.0 $drop_inputs
set_input_delay {*}$core -min 0.0 $drop_inputs

set ds3_outputs [get_ports {ds3_*_data[*] ds3_*_strobe}]
set_output_delay {*}$core -max 3.3 $ds3_outputs
set_output_delay {*}$core -min 0.0 $ds3_outputs

# APB PORTS
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# SCAN PORTS
# In shift the tester's budget is a fifth of the period each way. In func the chains only reach
# scan_out, which then takes the budget of the other core outputs.
if {$mode eq "shift"} {
    set scan_in_budget 8.0
    set scan_out_budget 8.0
} else {
    set scan_in_budget 3.0
    set scan_out_budget 3.3
}
set_input_delay {*}$core -max $scan_in_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESETS
set resets [get_ports {rst_n presetn}]
if {$mode eq "func"} {
    # rst_n and presetn are asynchronous and reach only the reset synchronizers. Their release is bounded
    # to well inside a clk period so that every synchronizer of a domain sees it in the same cycle,
    # and hold has no meaning for them.
    set_max_delay 5.0 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets
} else {
    # With the synchronizers bypassed the tester drives the resets straight to every register, so they
    # are timed as inputs of their own domain with the scan budget.
    set_input_delay {*}$core -max 8.0 [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$apb -max 8.0 [get_ports presetn]
    set_input_delay {*}$apb -min 0.0 [get_ports presetn]
}

# CROSSINGS
# In shift the two clocks are related and every crossing path is timed as an ordinary one.
if {$mode eq "func"} {
    set into_core [get_cells [list \
        u_rst_cross_core${sep}u_other_sync${sep}stage1* \
        u_config${sep}u_req_sync${sep}stage1* \
        u_event_fifo${sep}u_rd_gray_sync${sep}stage1*]]
    set into_apb [get_cells [list \
        u_rst_cross_apb${sep}u_other_sync${sep}stage1* \
        u_config${sep}u_ack_sync${sep}stage1* \
        u_config${sep}u_unloaded_sync${sep}stage1* \
        u_event_fifo${sep}u_wr_gray_sync${sep}stage1*]]

    # A synchronizer's first stage samples a reset level, a toggle or a Gray pointer of the other clock. The
    # path is bounded well inside the faster period, so a Gray pointer changes one bit per capture, and
    # hold has no meaning between unrelated clocks.
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
    set_false_path -hold -from [get_clocks pclk] -to $into_core
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
    set_false_path -hold -from [get_clocks clk] -to $into_apb

    # An event FIFO word is read on pclk only after the write pointer that covers it has passed its
    # synchronizer and one more register, three pclk cycles after the write, so the bound leaves ample
    # margin.
    set fifo_words [get_cells u_event_fifo${sep}g_word*]
    set_max_delay 5.0 -ignore_clock_latency -from $fifo_words -to [get_clocks pclk]
    set_false_path -hold -from $fifo_words -to [get_clocks pclk]

    # The configuration address, data and last flag are held on pclk from the request toggle until the
    # acknowledge returns, and the core reads them only after the request has passed its synchronizer.
    set config_words [get_cells [list u_config${sep}hold_addr* u_config${sep}hold_data* u_config${sep}hold_last*]]
    set_max_delay 5.0 -ignore_clock_latency -from $config_words -to [get_clocks clk]
    set_false_path -hold -from $config_words -to [get_clocks clk]

    # A scan chain changes clock through a lockup latch, which the layout adds, so the netlist before
    # stitching has none. scan_en is 0 in func, so the link from the latch to the flop of the other clock
    # carries no data and is bounded like the other crossings. Shift times it between related clocks.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay 5.0 -ignore_clock_latency -from $lockups
        set_false_path -hold -from $lockups
    }
}
