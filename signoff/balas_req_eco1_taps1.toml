# Release 1.1 at TAPS_PER_ARM = 1, for the bench at that size
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml"]
name = "balas_req-eco1-taps1"
design = "build/eco1/designs/balas_req_taps1.json"
