# times in ps and capacitances in fF, the ASAP7 Liberty units

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock at the shift rate
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 27 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the accumulator bank view has a typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# shift mode: scan enable on, clock gates open
set_case_analysis 1 [get_ports scan_en]
# shift mode: test mode on, reset synchronizers held out of their asynchronous clear
set_case_analysis 1 [get_ports scan_mode]

source constraints/spmv_tile/ports.sdc
source constraints/spmv_tile/crossings.sdc

# scan chains, 3 ns each side of the shift clock: chains 0 to 7 on core_clk,
# chain 8 on mgmt_clk
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mgmt_outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt_outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[8]}]

# The fabric and register port keep their functional budgets.
source constraints/spmv_tile/links.sdc
