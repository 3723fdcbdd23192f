# after the first global placement, before the second
source $::env(SCAN_CHAINS_TCL)
source $::env(EAST_CLUSTER_TCL)
