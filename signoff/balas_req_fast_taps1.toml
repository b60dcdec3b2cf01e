# Release 3.0 at TAPS_PER_ARM = 1, for the bench on its RTL at that size
include = ["signoff/balas_req_fast.limits.toml", "signoff/macros.toml"]
name = "balas_req_fast-taps1"
design = "build/fast/designs/balas_req_taps1.json"
