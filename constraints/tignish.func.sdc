set sensor_inputs [get_ports {pix_data[*] pix_frame_start pix_valid}]
set sort_outputs [get_ports {out_data[*] out_line_start out_line_valid out_overflow}]
set host_inputs [get_ports {spi_mosi spi_cs_n}]
set status_outputs [get_ports {bist_done bist_fail irq}]

# core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# sensor clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.25 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# spi clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# forwarded output clock
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.25 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# the host takes MISO with its input and trace as 5 pF, inside the tri-state pad's tables
set_load 5.0 [get_ports spi_miso]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional pin settings
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the memory BIST sequencer idle
set_case_analysis 0 [get_ports scan_en]

# sensor port
set_input_delay -clock pix_clk -max 4.5 $sensor_inputs
set_input_delay -clock pix_clk -min 1.0 $sensor_inputs

# sort controller port
set_output_delay -clock out_clk -max 7.5 $sort_outputs
set_output_delay -clock out_clk -min -1.5 $sort_outputs

# the sort outputs change only at the core_clk edge where out_clk falls, so the hold check of the
# rising edge against itself is moved back one core_clk cycle. The chip testbench must assert that
# they never change at a rising edge of out_clk.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks out_clk]

# host port, with MOSI and select changing after the falling edge
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $host_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $host_inputs
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# the MISO pad is enabled straight from spi_cs_n, and the host first samples MISO at edge 17, so the
# enable has 16 spi_sclk periods after select falls.
set_multicycle_path -setup 16 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# hold of the select to MISO path stays at the launching edge
set_multicycle_path -hold 15 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# status pins, read by the host as levels with no board budget
set_output_delay -clock core_clk -max 0.0 $status_outputs
set_output_delay -clock core_clk -min 0.0 $status_outputs

# the chip reset is asynchronous and enters every domain through its own synchronizer, so only its
# delay to those is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset, whose release is synchronized
set_false_path -hold -from [get_ports rst_n]
