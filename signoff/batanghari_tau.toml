include = "signoff/batanghari_tau.limits.toml"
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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes a lockup latch where it leaves the axi_clk flops and where it enters a tile, which gives the next segment half a cycle of hold margin against the skew between the two trees"
