# times in ps and capacitances in fF, the ASAP7 Liberty units

# core clock
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register port clock
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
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

# functional mode: scan enable off, clock gates under their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: test mode off, reset synchronizers cleared by their resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/spmv_tile/ports.sdc
source constraints/spmv_tile/crossings.sdc
source constraints/spmv_tile/links.sdc

# The scan ports carry no data in this mode, but the first and last register of
# each chain keep their checks, so the ports are timed on the chain's clock: the
# core chains with the fabric's budget, the register port chain with the
# register port's.
set_input_delay {*}$core_outside -max 356 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 356 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$mgmt_outside -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt_outside -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[8]}]
