include = ["signoff/htt.limits.toml", "signoff/power_sources.toml"]
name = "htt-respin"
design = "design_respin.json"

[vars]
layout = "build/respin"
base = "build/backend"

[files]
synth = "$layout/synth/htt.v"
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
plusargs = ["+test=reset_full +revision=respin", "+test=bank_gaps +revision=respin",
            "+test=lone_restart +revision=respin", "+test=first_sample +revision=respin",
            "+test=epoch_skip +revision=respin", "+test=epoch_skip_long +revision=respin",
            "+test=scan_shift +revision=respin", "+test=scan_test +revision=respin"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after global placement"

# Metal1 to Metal5 and their vias are the router's; the grid's top layers
# and everything below Metal1 stay as in the base.
[frozen]
start = "$base/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "metal-only respin: two logic changes made from spare cells and routed on Metal1 to Metal5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The kit's extra DRC rules run on one core each and take over an hour at
# this size; they are left out as a release run does over 10,000 cells.
[decks]
extra_rules = false
