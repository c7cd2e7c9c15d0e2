# Isolation engine, function mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock edges at most 80 ps at every pin of the tree. This is a tenth of the period less margin, and it
# keeps the register clock pins inside the 60 ps that sign-off allows at the typical corner.
set_max_transition 80 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan enable held low, since shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tower input, west edge
set_input_delay {*}$outside -max 450 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Candidate output, east edge
set_output_delay {*}$outside -max 500 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Reset, south edge, half the period
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports, south edge, the same 40% of the period as in shift
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
