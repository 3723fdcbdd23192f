# antenna diodes from the global routes. The ratio margin keeps the detailed routes within the limit.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
