# partition budgets are derived in the specification, section Partition budgets

# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test mode runs the pixel and SPI logic on core_clk through their clock muxes, and resets follow rst_n
set_case_analysis 1 [get_ports test_mode]

# pad side
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.08 [all_outputs]

# scan inputs and the other tester-driven pins
set tester_inputs [get_ports {pix_data[*] pix_valid pix_frame_start spi_mosi spi_cs_n scan_en}]
set_input_delay -clock core_clk -max 5.2 $tester_inputs
set_input_delay -clock core_clk -min 0.95 $tester_inputs

# scan outputs and the other pins the tester samples
set tester_outputs [get_ports {out_data[*] out_clk out_line_start out_line_valid out_overflow spi_miso spi_miso_en bist_done bist_fail irq}]
set_output_delay -clock core_clk -max 12.2 $tester_outputs
set_output_delay -clock core_clk -min -0.05 $tester_outputs

# rst_n is asynchronous and reaches every register directly in test mode, so it keeps only a bound on its delay.
set_max_delay 8.0 -from [get_ports rst_n]
# rst_n has no hold relation to core_clk
set_false_path -hold -from [get_ports rst_n]
