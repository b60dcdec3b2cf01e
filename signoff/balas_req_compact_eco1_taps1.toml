# Release 2.1 at TAPS_PER_ARM = 1, for the bench on its patched RTL at that size
include = ["signoff/balas_req_compact.limits.toml", "signoff/macros.toml"]
name = "balas_req_compact-eco1-taps1"
design = "build/compact_eco1/designs/balas_req_taps1.json"
