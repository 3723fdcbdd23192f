# scan chains from the first global placement, then the east cluster, ahead of the second
source $::env(SCAN_CHAINS_TCL)
source $::env(EAST_CLUSTER_TCL)
