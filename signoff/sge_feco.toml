include = "signoff/sge_common.toml"

[vars]
layout = "build/flow/function/8_final"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/drivers.sdc"]

# the delivered rtl, synthesized by the released script: equiv proves the eco's netlist against it
[files]
synth = "build/flow/resynth/sge.v"
def = "$layout.def"
gds = "$layout.gds"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode takes the reset ports around their synchronizers, and the tester changes a reset only between shift and capture, under the test modes' port budget"

# the functional eco starts from the routed release 1.1 layout
[frozen]
start = "build/flow/capture/7_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_force_finish.saturation_seen$_SDFFE_PP0P_", "_090262_", "_073517_"]
reason = "the eco adds the flag's register, which is a new sink on a leaf net of the clk tree, and the cells of its cone and of the read data bit's cone; it removes only the read data bit's old cone, which the eco's log names"

# the synthesized change needs one register and five cone cells, since the rest of both cones
# is already in the layout; the bound leaves ten for the repair of their paths
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_moved"
max = 0

# the sweep removes the two cells of the read data bit's old cone that nothing else reads
[[goal]]
figure = "cells_removed"
max = 2
