# =============================================================================
# davos_ssd_eco2.toml  Sign-off configuration of ECO 2
# =============================================================================
include = ["signoff/davos_ssd.limits.toml", "signoff/davos_ssd.common.toml"]

# The patched RTL, bench and model, copied by make eco2-src
design = "build/eco2/design.json"

[files]
synth = "build/flow/results/asap7/davos_ssd/eco2_synth/1_synth.v"
odb   = "build/flow/results/asap7/davos_ssd/eco2/6_final.odb"
gds   = "build/flow/results/asap7/davos_ssd/eco2/6_final.gds"

# The function changes, so logic is not kept. The ECO adds and removes a few
# gates beside the watch table, resizes and buffers on its paths, and routes
# only the nets that it touched.
[frozen]
start  = "build/flow/results/asap7/davos_ssd/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "functional ECO on the kit-update ECO database"

# =============================================================================
# Faults
# =============================================================================
# Each is a fault of the ECO 2 RTL patch. make eco2-src applies it with the
# rest to the patched copy, and the unreported run must then fail.
[[fault]]
patch = "tests/cases/eco2/faults/ring_write_bit_49_clear.patch"
build = "make eco2-src"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/eco2/faults/unreported_bit_50.patch"
build = "make eco2-src"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/eco2/faults/unreported_no_blocked_term.patch"
build = "make eco2-src"
fails = "bench:run/test=unreported"

[[fault]]
patch = "tests/cases/eco2/faults/unreported_no_enable_term.patch"
build = "make eco2-src"
fails = "bench:run/test=unreported"

# =============================================================================
# Updated kit
# =============================================================================
# Views written by eco/kit.py under build/kit. Liberty leaves out the banned
# cells, and the extraction rules carry the raised capacitance on M1 to M7.
[[corner]]
name = "SS"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]
rcx  = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"]
rcx  = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib  = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
        "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"]
rcx  = "build/kit/asap7/rcx_patterns.rules"

# Cell LEFs without the banned cells, so a banned instance fails platform.
# The technology LEF is the kit's own, through the overlay's link.
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef_pruned/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef_pruned/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef_pruned/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/asap7/lef_pruned/asap7sc7p5t_28_SRAM_1x_220121a.lef"]
