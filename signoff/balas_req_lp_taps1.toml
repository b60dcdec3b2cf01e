# Release 4.0 at TAPS_PER_ARM = 1, for the bench on its RTL at that size
include = ["signoff/balas_req_lp.limits.toml", "signoff/macros.toml"]
name = "balas_req_lp-taps1"
design = "build/lp/designs/balas_req_taps1.json"
