source [file join [file dirname [info script]] tignish.func.sdc]

# memory BIST holds scan_en high with test_mode low
set_case_analysis 1 [get_ports scan_en]
