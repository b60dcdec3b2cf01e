# Release 4.0 at TAPS_PER_ARM = 3, for the bench on its RTL at that size
include = ["signoff/balas_req_lp.limits.toml", "signoff/macros.toml"]
name = "balas_req_lp-taps3"
design = "build/lp/designs/balas_req_taps3.json"
