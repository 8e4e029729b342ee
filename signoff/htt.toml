include = ["signoff/htt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
layout = "build/backend"

[files]
synth = "build/flow/synth/htt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# setup margin of release 1.3, returned by the balanced gated clock tree
[[goal]]
figure = "setup_slack_ns"
min = 0.60

[[mode]]
name = "func"
sdc = ["constraints/htt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the locked testbench takes no new cases, so the cases aimed at its
# mutant survivors run in a bench of their own
[[extra_bench]]
top = "htt_extra_tb"
files = ["tests/htt_extra_tb.sv"]
plusargs = ["+test=reset_full", "+test=bank_gaps", "+test=lone_restart", "+test=first_sample",
            "+test=epoch_skip", "+test=epoch_skip_long", "+test=scan_shift", "+test=scan_test"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# The kit's extra DRC rules run on one core each and take over an hour at
# this size; they are left out as a release run does over 10,000 cells.
[decks]
extra_rules = false
