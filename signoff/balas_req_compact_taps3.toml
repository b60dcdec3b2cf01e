# Release 2.0 at TAPS_PER_ARM = 3, for the bench on the derivative's RTL at that size
include = ["signoff/balas_req_compact.limits.toml", "signoff/macros.toml"]
name = "balas_req_compact-taps3"
design = "build/eco1/designs/balas_req_taps3.json"
