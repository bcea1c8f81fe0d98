include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml"]

# the patched copy of the sources, made by make meco-sources
design = "build/meco/design.json"
