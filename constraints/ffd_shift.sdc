# Bastia-FFD scan shift mode (ps, fF)

# clocks, both from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds scan_en high while it shifts, so every flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ffd_boundary.sdc]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival clk_apb]

# scan chains: chains 0 to 14 on clk_core, chain 15 on clk_apb
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 3000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# window stream, record bus, APB and interrupt, idle while shifting
set idle_core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid rec_ready}]
set idle_core_out [get_ports {s_axis_tready rec_data[*] rec_mask[*] rec_valid}]
set idle_apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[11] apb_paddr[10] apb_paddr[9] apb_paddr[8] apb_paddr[7] apb_paddr[6] apb_paddr[5] apb_paddr[4] apb_paddr[3] apb_paddr[2] apb_pwdata[*]}]
set idle_apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_error}]
source [file join [file dirname [info script]] ffd_idle_ports.sdc]
# Address bits 1 and 0 select bytes, which the registers ignore, so nothing reads them.
# Their delay counts from the clock edge: one from a reference pin makes the timer take
# an unread port for an unconstrained endpoint once the tree is built.
set_input_delay -clock clk_apb 0 [get_ports {apb_paddr[1] apb_paddr[0]}]

source [file join [file dirname [info script]] ffd_crossings.sdc]
