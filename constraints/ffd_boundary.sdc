# Drivers, loads and derates, common to every mode

# drivers, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# loads
set_load 4 [get_ports {clk_core clk_apb core_rst_n apb_rst_n scan_en}]
set_load 4 [get_ports {s_axis_* rec_*}]
set_load 10 [get_ports {apb_* irq_error scan_in[*] scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so they take 10% on their delays.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
