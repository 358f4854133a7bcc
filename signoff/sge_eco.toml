include = "signoff/sge_common.toml"

[vars]
layout = "build/flow/capture/7_final"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/drivers.sdc"]

[files]
synth = "build/flow/synth/sge.v"
def = "$layout.def"
gds = "$layout.gds"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the reset ports around their synchronizers, and the tester changes a reset only between shift and capture, under the test modes' port budget"

# the capture eco starts from the routed release 1.0 layout
[frozen]
start = "build/flow/eco/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the capture eco may only add and resize cells and route those changes"

# the eco's own targets: a few hold cells on the reset ports' paths, nothing moved or removed
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
