# diodes once the global routes are known, with a margin on the ratio so that detailed routes keep to it
repair_antennas -iterations 5 -ratio_margin 30
check_placement
