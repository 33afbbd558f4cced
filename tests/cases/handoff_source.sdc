# ==============================================================================
# handoff_source.sdc : hand-off constraints that source a file
# ==============================================================================
# The start of the queue bank's functional hand-off SDC, with the sign-off's
# port budget helper sourced at its end. The hand-off check must fail on the
# source line.
current_design queue_bank
create_clock -name clk -period 952.0000 [get_ports {clk}]
set_clock_uncertainty -setup 22.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {bank_index[0]}]
set_input_delay 50.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {bank_index[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {bank_index[1]}]
set_input_delay 50.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {bank_index[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[0]}]
set_input_delay 485.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1000]}]
set_input_delay 485.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1000]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1001]}]
set_input_delay 485.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1001]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1002]}]
set_input_delay 485.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1002]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1003]}]
set_input_delay 485.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1003]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_header_store.u_nonposted.g_slot[4].slot_q[2]$_DFF_P_/CLK}] [get_ports {beat_in_data[1004]}]
source /opt/signoff/sdc.tcl
