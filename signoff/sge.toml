include = "signoff/sge_common.toml"

[vars]
layout = "build/flow/eco/6_final"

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

# the new layout keeps the pins, their order and the outline of release 1.2; the start holds
# only those, cut from release 1.2's delivered DEF by flow/frozen_start.py
[frozen]
start = "flow/release_1.2_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "releases 1.3, 1.6 and 1.7 are new layouts of the block for the tile's reserved place, with the pins and outline of release 1.2"

# the estimate from the macro clock counts of the workload run and release 1.2's power, 59.01 mW,
# rounded up to the next 0.5 mW (flow/power_estimate.py); the release's limit is 65.0 mW
[[goal]]
figure = "power_mw"
max = 59.5
