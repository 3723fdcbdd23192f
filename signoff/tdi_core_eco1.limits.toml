# release 2.1 is an ECO on release 2.0, held to the partition's limits unchanged
include = "signoff/tdi_core.limits.toml"
