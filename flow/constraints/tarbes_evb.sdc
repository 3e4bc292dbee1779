# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The implementation flow leaves it
# unset and runs with the functional clocks, test_mode low and scan_en free, so
# that repair sees the functional paths and the hold of the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tarbes_evb.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 40.0
    set link_period 40.0
} else {
    set core_period 7.143
    set link_period 12.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Functional mode holds the test controls low, and so does the flow for test_mode.
if {$mode in {flow func}} {
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode: scan_en selects the chains and test_mode opens the clock gates
# and bypasses the reset synchronizers.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set link_arrival [at_mean_arrival link_clk]

# LINK_CLK: LINK INPUTS
set link_inputs [get_ports {link_data[*] link_valid[*]}]
set_input_delay {*}$link_arrival -max 5.0 $link_inputs
set_input_delay {*}$link_arrival -min 0.0 $link_inputs

# CORE_CLK: STREAM
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_arrival -max 3.2 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs
set_input_delay {*}$core_arrival -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports m_axis_tready]

# TEST PORTS
# Each scan port is timed on the clock of the chain behind it. Before the chains
# are stitched a port reaches no register and falls back to core_clk.
set test_budget [expr {0.25 * $core_period}]
set link_registers [dict create]
foreach cell [all_registers -clock link_clk -cells] {
    dict set link_registers [get_full_name $cell] 1
}

proc chain_arrival {pins link_registers link_arrival core_arrival} {
    foreach pin $pins {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $link_registers $cell]} { return $link_arrival }
    }
    return $core_arrival
}

foreach port [get_ports {scan_in[*]}] {
    set sinks [get_fanout -from $port -endpoints_only -flat]
    set arrival [chain_arrival $sinks $link_registers $link_arrival $core_arrival]
    set_input_delay {*}$arrival -max $test_budget $port
    set_input_delay {*}$arrival -min 0.0 $port
}
foreach port [get_ports {scan_out[*]}] {
    set sources [get_fanin -to $port -startpoints_only -flat]
    set arrival [chain_arrival $sources $link_registers $link_arrival $core_arrival]
    set_output_delay {*}$arrival -max $test_budget $port
    set_output_delay {*}$arrival -min 0.0 $port
}

# The scan enable and test mode reach registers of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_arrival -max $test_budget $test_controls
set_input_delay {*}$core_arrival -min 0.0 $test_controls
set_input_delay {*}$link_arrival -max $test_budget -add_delay $test_controls
set_input_delay {*}$link_arrival -min 0.0 -add_delay $test_controls
# The flow times scan_en at the functional period, where its setup means nothing.
# Setup from scan_en is left to the shift mode's 40 ns, and hold stays timed.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# RESETS
# Both resets are asserted asynchronously by the chip. Bound them to one period of
# their own clock so that assertion reaches the synchronizers, and the whole domain
# through the test bypass, within a cycle. Removal is handled by the synchronizers.
set_input_delay {*}$core_arrival 0.0 [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$link_arrival 0.0 [get_ports link_rst_n]
set_max_delay $link_period -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# CLOCK DOMAIN CROSSINGS
# core_clk and link_clk are asynchronous. Every crossing is a Gray pointer, a
# handshake flag or data held under them, so bound each path to one core_clk period
# to keep the skew between bits below a cycle of either clock. Hold has no meaning
# between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
