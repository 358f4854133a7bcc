include = "signoff/sge_common.toml"
name = "sge"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/drivers.sdc"]

[files]
synth = "build/flow/synth/sge.v"
def = "build/flow/eco/6_final.def"
gds = "build/flow/eco/6_final.gds"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset ports around their synchronizers, and the tester holds both resets steady while shifting"
