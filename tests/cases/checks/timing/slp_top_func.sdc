create_clock -name clk -period 2000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group clk -group tck
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out*]
