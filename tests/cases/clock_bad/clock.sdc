# Clock of the small clock-check layouts
create_clock -name clk -period 10.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
