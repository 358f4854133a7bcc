include = "signoff/sge.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# supply bumps
# each rail has a bump every 50 um in both directions on a grid centred on the die, the VSS
# columns 25 um either side of the VDD ones, and each bump feeds every m9 strap of its own net
# that its 16 um pad covers; the lists are written by flow/bump_sources.py from the final DEF
[power]
sources.VDD = [
    ["M9", 28.46, 33.16], ["M9", 33.86, 33.16], ["M9", 39.26, 33.16], ["M9", 82.46, 33.16], ["M9", 87.86, 33.16],
    ["M9", 131.06, 33.16], ["M9", 136.46, 33.16], ["M9", 141.86, 33.16], ["M9", 179.66, 33.16], ["M9", 185.06, 33.16],
    ["M9", 190.46, 33.16], ["M9", 28.46, 83.16], ["M9", 33.86, 83.16], ["M9", 39.26, 83.16], ["M9", 82.46, 83.16],
    ["M9", 87.86, 83.16], ["M9", 131.06, 83.16], ["M9", 136.46, 83.16], ["M9", 141.86, 83.16], ["M9", 179.66, 83.16],
    ["M9", 185.06, 83.16], ["M9", 190.46, 83.16], ["M9", 28.46, 133.16], ["M9", 33.86, 133.16], ["M9", 39.26, 133.16],
    ["M9", 82.46, 133.16], ["M9", 87.86, 133.16], ["M9", 131.06, 133.16], ["M9", 136.46, 133.16], ["M9", 141.86, 133.16],
    ["M9", 179.66, 133.16], ["M9", 185.06, 133.16], ["M9", 190.46, 133.16],
]
sources.VSS = [
    ["M9", 4.16, 33.16], ["M9", 9.56, 33.16], ["M9", 14.96, 33.16], ["M9", 52.76, 33.16], ["M9", 58.16, 33.16],
    ["M9", 63.56, 33.16], ["M9", 106.76, 33.16], ["M9", 112.16, 33.16], ["M9", 117.56, 33.16], ["M9", 155.36, 33.16],
    ["M9", 160.76, 33.16], ["M9", 166.16, 33.16], ["M9", 203.96, 33.16], ["M9", 209.36, 33.16], ["M9", 214.76, 33.16],
    ["M9", 4.16, 83.16], ["M9", 9.56, 83.16], ["M9", 14.96, 83.16], ["M9", 52.76, 83.16], ["M9", 58.16, 83.16],
    ["M9", 63.56, 83.16], ["M9", 106.76, 83.16], ["M9", 112.16, 83.16], ["M9", 117.56, 83.16], ["M9", 155.36, 83.16],
    ["M9", 160.76, 83.16], ["M9", 166.16, 83.16], ["M9", 203.96, 83.16], ["M9", 209.36, 83.16], ["M9", 214.76, 83.16],
    ["M9", 4.16, 133.16], ["M9", 9.56, 133.16], ["M9", 14.96, 133.16], ["M9", 52.76, 133.16], ["M9", 58.16, 133.16],
    ["M9", 63.56, 133.16], ["M9", 106.76, 133.16], ["M9", 112.16, 133.16], ["M9", 117.56, 133.16], ["M9", 155.36, 133.16],
    ["M9", 160.76, 133.16], ["M9", 166.16, 133.16], ["M9", 203.96, 133.16], ["M9", 209.36, 133.16], ["M9", 214.76, 133.16],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after the first placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
stages = 3
reason = "each reset input clears the first register of its three-register synchronizer in clock_reset at once; the second and third are plain registers, so the assertion and the release each pass two sampling registers, and the third asserts and releases the domain reset at clock edges"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface document's register section states"

[[allow]]
what = "unread_input"
names = ["part_in_data[114]", "part_in_data[115]", "part_in_data[116]", "part_in_data[117]", "part_in_data[118]", "part_in_data[119]", "part_in_data[120]", "part_in_data[121]", "part_in_data[122]", "part_in_data[123]", "part_in_data[124]", "part_in_data[125]", "part_in_data[126]", "part_in_data[127]"]
reason = "particle record bits 127:114 are zero and ignored by the block, as the interface document's particle record states"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "address bits 1:0 are ignored, since every register is a 32-bit word"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "every writable field lies in byte 0, so only wstrb[0] and wdata[2:0] are read"
