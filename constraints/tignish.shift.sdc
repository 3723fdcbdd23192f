set scan_inputs [get_ports {pix_data[*] pix_frame_start pix_valid spi_mosi spi_cs_n scan_en}]
set scan_outputs [get_ports {out_data[*] out_clk out_line_start out_line_valid out_overflow spi_miso bist_done bist_fail irq}]

# core clock, the only clock in test mode
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
# MISO keeps the host's 5 pF on the tester too, inside the tri-state pad's tables
set_load 5.0 [get_ports spi_miso]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode clocks the pixel and SPI logic from core_clk, and scan_en stays free
set_case_analysis 1 [get_ports test_mode]
# the tester holds the sensor and SPI clocks low, since test mode replaces them by core_clk inside the
# partition, whose timing model cannot show that mux.
set_case_analysis 0 [get_ports pix_clk]
# SPI clock held low by the tester, as pix_clk above
set_case_analysis 0 [get_ports spi_sclk]

# scan and capture pins
set_input_delay -clock core_clk -max 4.5 $scan_inputs
set_input_delay -clock core_clk -min 1.0 $scan_inputs
set_output_delay -clock core_clk -max 7.5 $scan_outputs
set_output_delay -clock core_clk -min -1.5 $scan_outputs

# in test mode every reset follows rst_n directly, and the tester holds it still around capture, so
# only its delay is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]
