include = "signoff/sge.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/drivers.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[files]
synth = "build/flow/synth/sge.v"
def = "build/flow/route/6_final.def"
gds = "build/flow/route/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-register synchronizers in clock_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset ports around their synchronizers, and the tester holds both resets steady while shifting"
