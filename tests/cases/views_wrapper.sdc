# CLOCKS
# The block's models hold its own clock trees, so the clocks are ideal at its ports.
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_groups -asynchronous -group core_clk -group apb_clk
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESCRIPTOR PORTS
set_input_delay -clock core_clk -max 270 [get_ports {in_valid in_data[*] out_ready}]
set_input_delay -clock core_clk -min 0 [get_ports {in_valid in_data[*] out_ready}]
set_output_delay -clock core_clk -max 305 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {in_ready out_valid out_data[*]}]

# TIMESTAMP
set_input_delay -clock core_clk -max 300 [get_ports {ts_now[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {ts_now[*]}]

# APB PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock apb_clk -max 5000 $apb_inputs
set_input_delay -clock apb_clk -min 0 $apb_inputs
set_output_delay -clock apb_clk -max 5000 $apb_outputs
set_output_delay -clock apb_clk -min 0 $apb_outputs
