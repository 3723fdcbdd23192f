foreach lef $::env(TIGNISH_LEFS) { read_lef $lef }
read_def $::env(TIGNISH_DEF)
save_image -width 600 $::env(TIGNISH_PICTURE)
