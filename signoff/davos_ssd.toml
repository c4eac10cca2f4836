# =============================================================================
# davos_ssd.toml  Sign-off configuration of the frozen block
# =============================================================================
include = ["signoff/davos_ssd.limits.toml", "signoff/davos_ssd.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/davos_ssd/base/1_synth.v"
odb   = "build/flow/results/asap7/davos_ssd/closure/6_final.odb"
gds   = "build/flow/results/asap7/davos_ssd/closure/6_final.gds"

# =============================================================================
# Faults
# =============================================================================
# Faults of the watch table's state word and command arbitration, each caught
# by the bench run named in fails
[[fault]]
patch = "tests/cases/faults/ring_write_bit_49_clear.patch"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/faults/unreported_bit_50.patch"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/faults/unreported_no_blocked_term.patch"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/faults/unreported_no_enable_term.patch"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/faults/table_write_unbounded.patch"
fails = "bench:run/test=table_write"
