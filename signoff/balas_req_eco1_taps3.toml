# Release 1.1 at TAPS_PER_ARM = 3, for the bench at that size
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml"]
name = "balas_req-eco1-taps3"
design = "build/eco1/designs/balas_req_taps3.json"
