include = "signoff/tau_tile.limits.toml"
design = "designs/tau_tile.json"

# layout stage to judge, which CI sets to 2_place
[vars]
stage = "5_eco"

[files]
synth = "build/tau_tile/synth/tau_tile.v"
def = "build/layout/tau_tile/$stage.def"
gds = "build/layout/tau_tile/tau_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tau_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tau_tile.shift.sdc"]

# every functional port is one wire between a flop of the top and a flop
# beside the pin, so each side gets half the period and the top's half also
# covers the skew between the two clock trees. The top drives each input
# from a buffer of its own repair and captures each output in a flop about
# 50 um away, whose D pin and wire make about 10 fF.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement, so the RTL ties scan_out low"
