# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds scan shift and the reset bypass off. The flow's stages set
# ::flow_scan_en_free and time no path from either pin instead, because repair_design leaves
# a net held constant unbuffered (8,245 SE pins on one net). With test_mode free, each
# reset_sync's bypass joins rst_n and apb_presetn straight to the registers that they reset
# and on to the outputs. The flow times no path from the reset pins to an output and no
# setup from them to a data pin, so that it does not size the bypass, which functional mode never takes and whose delay for
# shift mode comes from the reset bypass stage. This also leaves out the functional path
# through the asynchronous clear of each reset_sync's second flop to the data pins of the
# synchronously reset registers. With test_mode held at 0, that path is timed against the
# max delay under RESETS.
if {[info exists ::flow_scan_en_free]} {
  set_false_path -from [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports {rst_n apb_presetn}] -to [all_outputs]
  set_false_path -setup -from [get_ports {rst_n apb_presetn}] -to [all_registers -data_pins]
} else {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# samples
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 355 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# descriptors
set descriptor_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$core_clock -max 445 $descriptor_inputs
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_output_delay {*}$core_clock -max 445 [get_ports desc_ready]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]

# output stream
set output_ports [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 400 $output_ports
set_output_delay {*}$core_clock -min 0 $output_ports
set_input_delay {*}$core_clock -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# registers
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# test
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 400 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max 400 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$apb_clock -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asserted asynchronously and released through reset_sync, so only
# their arrival at the synchronizer flops is bounded, within one core clock period.
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n apb_presetn}]
# Release is synchronized, so the raw pins have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
