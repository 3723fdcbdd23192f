set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_x0 [expr {[$die xMin] / double($units)}]
set die_y0 [expr {[$die yMin] / double($units)}]
set die_x1 [expr {[$die xMax] / double($units)}]
set die_y1 [expr {[$die yMax] / double($units)}]
set slot_x [expr {($die_x1 - $die_x0) / 25.0}]
set slot_y [expr {($die_y1 - $die_y0) / 25.0}]

# each pin faces its pad, so it takes the pad's lead slot (25 a side). Slots count down the west side,
# up the east side and leftward on the north, and supply leads keep their slots.
set west {
    0 pix_data[0] 1 pix_data[1] 2 pix_data[2] 3 pix_data[3] 4 pix_data[4] 5 pix_data[5] 6 pix_data[6]
    7 pix_data[7] 8 pix_data[8] 9 pix_data[9] 10 pix_data[10] 11 pix_data[11] 12 pix_data[12]
    13 pix_data[13] 14 pix_data[14] 15 pix_data[15] 16 pix_data[16] 17 pix_data[17] 18 pix_data[18]
    19 pix_data[19] 20 pix_clk 21 pix_frame_start 22 pix_valid
}
set east {
    2 out_data[0] 3 out_data[1] 4 out_data[2] 5 out_data[3] 8 out_clk 11 out_data[4] 12 out_data[5]
    13 out_data[6] 14 out_data[7] 15 out_line_start 16 out_line_valid 17 out_overflow
}
set north {
    2 irq 3 bist_fail 4 bist_done 5 test_mode 6 scan_en 12 rst_n 13 spi_miso 13.4 spi_miso_en
    14 spi_mosi 15 spi_cs_n 16 spi_sclk
}

foreach {slot name} $west {
    place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.3} -force_to_die_boundary \
        -location [list $die_x0 [expr {$die_y1 - ($slot + 0.5) * $slot_y}]]
}
foreach {slot name} $east {
    place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.3} -force_to_die_boundary \
        -location [list $die_x1 [expr {$die_y0 + ($slot + 0.5) * $slot_y}]]
}
foreach {slot name} $north {
    place_pin -pin_name $name -layer Metal2 -pin_size {0.3 0.8} -force_to_die_boundary \
        -location [list [expr {$die_x1 - ($slot + 0.5) * $slot_x}] $die_y1]
}

# the core clock enters at the middle of the north edge, over the trunk in the centre channel
place_pin -pin_name core_clk -layer Metal2 -pin_size {0.3 0.8} -force_to_die_boundary -location [list [expr {($die_x0 + $die_x1) / 2}] $die_y1]
