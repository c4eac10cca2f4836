# =============================================================================
# davos_ssd.toml  Sign-off configuration of the frozen block
# =============================================================================
include = ["signoff/davos_ssd.limits.toml", "signoff/davos_ssd.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/davos_ssd/base/1_synth.v"
odb   = "build/flow/results/asap7/davos_ssd/closure/6_final.odb"
gds   = "build/flow/results/asap7/davos_ssd/closure/6_final.gds"
