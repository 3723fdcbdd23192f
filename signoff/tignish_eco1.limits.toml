# release 2.1 is an ECO on release 2.0, held to the chip's limits unchanged
include = "signoff/tignish.limits.toml"
