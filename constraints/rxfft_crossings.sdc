# APB TO CORE
# The request toggle crosses through u_request_sync. One core period keeps it ahead of the
# synchronizer's second stage, so the held word below is never sampled late.
set_max_delay -ignore_clock_latency 888.8 -from [get_cells {u_apb.request_toggle*}] -to [get_pins {u_apb.u_request_sync.first*/D}]
# The synchronizer resolves the toggle, so it has no hold relation to apb_pclk.
set_false_path -hold -from [get_cells {u_apb.request_toggle*}] -to [get_pins {u_apb.u_request_sync.first*/D}]

# Address, write flag and data stay stable from the toggle until the acknowledge, and the
# core reads them only two or more cycles after the synchronized toggle changes.
set_max_delay -ignore_clock_latency 888.8 -from [get_cells {u_apb.held_address* u_apb.held_write* u_apb.held_wdata*}] -to [get_clocks clk]
# Held stable across the handshake, so hold toward clk cannot fail.
set_false_path -hold -from [get_cells {u_apb.held_address* u_apb.held_write* u_apb.held_wdata*}] -to [get_clocks clk]

# CORE TO APB
# The acknowledge toggle returns through u_ack_sync, bounded like the request.
set_max_delay -ignore_clock_latency 888.8 -from [get_cells {u_apb.ack_toggle*}] -to [get_pins {u_apb.u_ack_sync.first*/D}]
# The synchronizer resolves the toggle, so it has no hold relation to clk.
set_false_path -hold -from [get_cells {u_apb.ack_toggle*}] -to [get_pins {u_apb.u_ack_sync.first*/D}]

# Read data and error are written before the acknowledge toggles and read by the APB side
# only after the synchronized acknowledge arrives.
set_max_delay -ignore_clock_latency 888.8 -from [get_cells {u_apb.core_rdata* u_apb.core_error*}] -to [get_clocks apb_pclk]
# Held stable across the handshake, so hold toward apb_pclk cannot fail.
set_false_path -hold -from [get_cells {u_apb.core_rdata* u_apb.core_error*}] -to [get_clocks apb_pclk]
