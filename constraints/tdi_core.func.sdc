# partition budgets are derived in the specification, section Partition budgets

# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# out_clk is forwarded from the divider flop in the east band, so its data is timed against the port
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: no test clocking, no scan shift, no memory BIST
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the memory BIST sequencer idle in this mode
set_case_analysis 0 [get_ports scan_en]

# pad side
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.08 [all_outputs]

# sensor
set sensor_inputs [get_ports {pix_data[*] pix_valid pix_frame_start}]
set_input_delay -clock pix_clk -max 5.2 $sensor_inputs
set_input_delay -clock pix_clk -min 0.95 $sensor_inputs

# host, which changes MOSI and select after the falling edge
set_input_delay -clock spi_sclk -clock_fall -max 20.7 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min -0.05 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 26.7 [get_ports {spi_miso spi_miso_en}]
set_output_delay -clock spi_sclk -min 0.0 [get_ports {spi_miso spi_miso_en}]

# spi_miso_en is spi_cs_n inverted. spi_cs_n falls before rising edge 1 and the host first samples MISO
# at edge 17 (interface, SPI port), so the pad enable has 16 spi_sclk periods.
set_multicycle_path -setup 16 -from [get_ports spi_cs_n] -to [get_ports spi_miso_en]
# the hold check stays at the launch edge
set_multicycle_path -hold 15 -from [get_ports spi_cs_n] -to [get_ports spi_miso_en]

# control
set_output_delay -clock core_clk -max 4.7 [get_ports {bist_done bist_fail irq}]
set_output_delay -clock core_clk -min 0.0 [get_ports {bist_done bist_fail irq}]

# sort controller, against the forwarded clock at its port
set sort_outputs [get_ports {out_data[*] out_line_start out_line_valid out_overflow}]
set_output_delay -clock out_clk -max 8.3 $sort_outputs
set_output_delay -clock out_clk -min -2.2 $sort_outputs

# east data is launched only at core edges where out_clk falls, so the same-edge hold check is moved
# back one core cycle. The chip testbench asserts this ("east outputs change only where out_clk falls").
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $sort_outputs

# rst_n is asynchronous and released through synchronizers, so it keeps only a bound on its delay.
set_max_delay 8.0 -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# core_clk, pix_clk and spi_sclk are asynchronous. Every crossing goes through a synchronizer or a
# word held behind one, so it is bounded in delay and has no hold relation. The bound of 7.0 ns is the
# core period less the tree's skew and a margin, so a Gray pointer that steps on consecutive core
# edges still shows one code at a time on the far side (specification, section Speed grade).
foreach launch {core_clk pix_clk spi_sclk} {
    foreach capture {core_clk pix_clk spi_sclk} {
        if {$launch eq $capture} continue
        # crossing bound, see above
        set_max_delay 7.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
        # no hold relation across asynchronous clocks
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}
