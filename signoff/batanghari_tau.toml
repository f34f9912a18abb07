include = ["signoff/batanghari_tau.limits.toml", "signoff/batanghari_tau.goals.toml"]
design = "design.json"

# axi_clk is divided from clk outside the block and rises with every second
# clk edge, so the two are timed as one domain
related_clocks = [["clk", "axi_clk"]]

# layout stage to judge, which CI sets to 2_place
[vars]
stage = "5_eco"

[files]
synth = "build/batanghari_tau/synth/batanghari_tau.v"
def = "build/layout/batanghari_tau/$stage.def"
gds = "build/layout/batanghari_tau/batanghari_tau.gds"

[[mode]]
name = "func"
sdc = ["constraints/batanghari_tau.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/batanghari_tau.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "tau_tile"
lef = "build/layout/tau_tile/tau_tile.lef"
gds = "build/layout/tau_tile/tau_tile.gds"
lib = { slow = "build/layout/tau_tile/tau_tile_ss.lib", typical = "build/layout/tau_tile/tau_tile_tt.lib", fast = "build/layout/tau_tile/tau_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "tau_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out and the tiles' scan inputs low; with scan_en at 0 a tile's scan flops do not read scan_in, so it is held at 0 in the comparison"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch where it enters a tile and where it leaves tile 7, which gives the next segment half a cycle of hold margin against the skew between the trees"

[[allow]]
what = "unread_input"
names = ["rgn*_data[38]", "rgn*_data[39]", "rgn*_data[40]", "rgn*_data[41]", "rgn*_data[42]", "rgn*_data[43]", "rgn*_data[44]", "rgn*_data[45]", "rgn*_data[46]", "rgn*_data[47]", "rgn*_data[48]", "rgn*_data[49]", "rgn*_data[50]", "rgn*_data[51]", "rgn*_data[52]", "rgn*_data[53]", "rgn*_data[54]", "rgn*_data[55]", "rgn*_data[56]", "rgn*_data[57]", "rgn*_data[58]", "rgn*_data[59]", "rgn*_data[60]", "rgn*_data[61]", "rgn*_data[62]", "rgn*_data[63]"]
reason = "bits 63:38 of a region word carry no field and are ignored, as the specification's candidate word says"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every register is at most 16 bits wide and word aligned, so address bits 1:0, write data bits 31:16 and the upper two byte strobes select nothing"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every transfer that the slave takes is performed, so every response is OKAY (00)"

[[allow]]
what = "constant_output"
names = ["tau_data[56]", "tau_data[57]", "tau_data[58]", "tau_data[59]", "tau_data[60]", "tau_data[61]", "tau_data[62]", "tau_data[63]"]
reason = "bits 63:56 of a tau word are zero, as the specification's tau word says"
