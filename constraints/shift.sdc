# Isolation engine, scan shift mode

# Shift clock, same port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The same clock-path limit as in function mode, since shift runs on the same tree
set_max_transition 80 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports, south edge, 40% of the period
# scan_en stays free, so that its paths to the scan flip-flops, to the clock gates' test enables and
# to the memories' chip enables are timed against this budget, for setup and for hold.
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset, south edge, half the period
set_input_delay {*}$outside -max 5000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Tower input and candidate output, at their function-mode shares of the period
set_input_delay {*}$outside -max 4500 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]
set_output_delay {*}$outside -max 5000 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]
