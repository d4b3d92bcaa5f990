current_design spmv_lane
create_clock -name core_clk -period 888.0000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
set_clock_uncertainty -setup 27.0000 core_clk
set_clock_uncertainty -hold 8.0000 core_clk
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay 440.5123 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {grp_valid}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_credit/count_reg\[0\]/CLK}] [get_ports {grp_valid}]
set_output_delay {*}$outside -max 150 [get_ports {grp_credit}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {core_rst_n}] 888.0000
set_load -pin_load 2.0000 [get_ports {grp_credit}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
