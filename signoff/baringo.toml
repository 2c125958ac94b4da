# Baringo top level
include = "signoff/baringo.limits.toml"
design = "design.json"

[files]
synth = "build/baringo/synth.v"
def = "build/baringo/final.def"
gds = "build/baringo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/baringo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baringo_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "baringo_tile"
lef = "build/tile/baringo_tile.lef"
gds = "build/tile/baringo_tile.gds"
lib = { slow = "build/tile/baringo_tile_slow.lib", typical = "build/tile/baringo_tile_typical.lib", fast = "build/tile/baringo_tile_fast.lib" }

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer is bypassed and the tester drives rst_n as a clk input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_toggle*", "u_ahb.status_seen*"]
reason = "the CTRL toggle and the status acknowledge step once per word and cross to clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.status_toggle*", "u_status.ctrl_seen*"]
reason = "the status toggle and the CTRL acknowledge step once per word and cross to hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.ctrl_word*"]
reason = "the CTRL word is held from before its toggle steps until the acknowledge returns, and clk takes it on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_status.status_word*"]
reason = "the status word is held from before its toggle steps until the acknowledge returns, and hclk takes it on the synchronized toggle's edge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched after global placement"

# supply bumps
# A 16 um pad every 50 um for each rail, the two arrays offset by 25 um; each rail is fed at points
# on its M9 straps under each pad, as the power grid stage writes them.
[power]
mode = "func"
