# Baringo top level
include = "signoff/baringo.limits.toml"
design = "design.json"
# Twelve tiles and a 100,000-cell top: every tool of the sign-off gets three times its time.
patience = 3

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
lef = "build/tile/final/baringo_tile.lef"
gds = "build/tile/baringo_tile.gds"
lib = { slow = "build/tile/final/baringo_tile_slow.lib", typical = "build/tile/final/baringo_tile_typical.lib", fast = "build/tile/final/baringo_tile_fast.lib" }

# structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has zero wait states and never signals an error, so HREADYOUT is always 1 and HRESP always OKAY (the interface specification, Configuration registers)"

[[allow]]
what = "unread_input"
names = ["haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the register map decodes HADDR bits 7:0 and repeats every 256 bytes (the interface specification, Configuration registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer is taken on HTRANS bit 1 (NONSEQ or SEQ); bit 0 only tells SEQ from NONSEQ and BUSY from IDLE, which a zero-wait slave of single registers treats alike"

[[allow]]
what = "unread_input"
names = ["hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit there: CTRL takes bit 0 and bits 27:16, and STATUS, PAIRS and FILLS are read only (the interface specification, Configuration registers)"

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

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "every chain input, into a tile chain or one of the top's own chains, reaches only the SI pin of its chain's first scan flop, which the flop ignores while scan_en is low, so in functional mode it carries nothing into clk or hclk (the equivalence proofs of the tile and the top hold scan_en at 0 against RTL that reads no chain input); the constraints time them in shift mode, where they shift on their chain's clock"

# equal registers
[[retimed]]
registers = ["u_setup.bank_phase*"]
reason = "each copy of the setup unit's pair phase loads phase[k-1] and resets with it, so it equals phase[k] from reset on, and the netlist may enable the value bank and intermediate registers from either; the check starts them from unrelated states and reads that as a difference, while the project's equivalence check proves the routed netlist equal to the RTL"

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
sources.VDD = [["M9", 31.360, 19.000], ["M9", 31.360, 25.000], ["M9", 31.360, 31.000], ["M9", 23.360, 19.000], ["M9", 23.360, 25.000], ["M9", 23.360, 31.000], ["M9", 31.360, 69.000], ["M9", 31.360, 75.000], ["M9", 31.360, 81.000], ["M9", 23.360, 69.000], ["M9", 23.360, 75.000], ["M9", 23.360, 81.000], ["M9", 31.360, 119.000], ["M9", 31.360, 125.000], ["M9", 31.360, 131.000], ["M9", 23.360, 119.000], ["M9", 23.360, 125.000], ["M9", 23.360, 131.000], ["M9", 31.360, 169.000], ["M9", 31.360, 175.000], ["M9", 31.360, 181.000], ["M9", 23.360, 169.000], ["M9", 23.360, 175.000], ["M9", 23.360, 181.000], ["M9", 31.360, 219.000], ["M9", 31.360, 225.000], ["M9", 31.360, 231.000], ["M9", 23.360, 219.000], ["M9", 23.360, 225.000], ["M9", 23.360, 231.000], ["M9", 31.360, 269.000], ["M9", 31.360, 275.000], ["M9", 31.360, 281.000], ["M9", 23.360, 269.000], ["M9", 23.360, 275.000], ["M9", 23.360, 281.000], ["M9", 31.360, 319.000], ["M9", 31.360, 325.000], ["M9", 31.360, 331.000], ["M9", 23.360, 319.000], ["M9", 23.360, 325.000], ["M9", 23.360, 331.000], ["M9", 31.360, 369.000], ["M9", 31.360, 375.000], ["M9", 31.360, 381.000], ["M9", 23.360, 369.000], ["M9", 23.360, 375.000], ["M9", 23.360, 381.000], ["M9", 31.360, 419.000], ["M9", 31.360, 425.000], ["M9", 31.360, 431.000], ["M9", 23.360, 419.000], ["M9", 23.360, 425.000], ["M9", 23.360, 431.000], ["M9", 79.360, 19.000], ["M9", 79.360, 25.000], ["M9", 79.360, 31.000], ["M9", 71.360, 19.000], ["M9", 71.360, 25.000], ["M9", 71.360, 31.000], ["M9", 79.360, 69.000], ["M9", 79.360, 75.000], ["M9", 79.360, 81.000], ["M9", 71.360, 69.000], ["M9", 71.360, 75.000], ["M9", 71.360, 81.000], ["M9", 79.360, 119.000], ["M9", 79.360, 125.000], ["M9", 79.360, 131.000], ["M9", 71.360, 119.000], ["M9", 71.360, 125.000], ["M9", 71.360, 131.000], ["M9", 79.360, 169.000], ["M9", 79.360, 175.000], ["M9", 79.360, 181.000], ["M9", 71.360, 169.000], ["M9", 71.360, 175.000], ["M9", 71.360, 181.000], ["M9", 79.360, 219.000], ["M9", 79.360, 225.000], ["M9", 79.360, 231.000], ["M9", 71.360, 219.000], ["M9", 71.360, 225.000], ["M9", 71.360, 231.000], ["M9", 79.360, 269.000], ["M9", 79.360, 275.000], ["M9", 79.360, 281.000], ["M9", 71.360, 269.000], ["M9", 71.360, 275.000], ["M9", 71.360, 281.000], ["M9", 79.360, 319.000], ["M9", 79.360, 325.000], ["M9", 79.360, 331.000], ["M9", 71.360, 319.000], ["M9", 71.360, 325.000], ["M9", 71.360, 331.000], ["M9", 79.360, 369.000], ["M9", 79.360, 375.000], ["M9", 79.360, 381.000], ["M9", 71.360, 369.000], ["M9", 71.360, 375.000], ["M9", 71.360, 381.000], ["M9", 79.360, 419.000], ["M9", 79.360, 425.000], ["M9", 79.360, 431.000], ["M9", 71.360, 419.000], ["M9", 71.360, 425.000], ["M9", 71.360, 431.000], ["M9", 127.360, 19.000], ["M9", 127.360, 25.000], ["M9", 127.360, 31.000], ["M9", 119.360, 19.000], ["M9", 119.360, 25.000], ["M9", 119.360, 31.000], ["M9", 127.360, 69.000], ["M9", 127.360, 75.000], ["M9", 127.360, 81.000], ["M9", 119.360, 69.000], ["M9", 119.360, 75.000], ["M9", 119.360, 81.000], ["M9", 127.360, 119.000], ["M9", 127.360, 125.000], ["M9", 127.360, 131.000], ["M9", 119.360, 119.000], ["M9", 119.360, 125.000], ["M9", 119.360, 131.000], ["M9", 127.360, 169.000], ["M9", 127.360, 175.000], ["M9", 127.360, 181.000], ["M9", 119.360, 169.000], ["M9", 119.360, 175.000], ["M9", 119.360, 181.000], ["M9", 127.360, 219.000], ["M9", 127.360, 225.000], ["M9", 127.360, 231.000], ["M9", 119.360, 219.000], ["M9", 119.360, 225.000], ["M9", 119.360, 231.000], ["M9", 127.360, 269.000], ["M9", 127.360, 275.000], ["M9", 127.360, 281.000], ["M9", 119.360, 269.000], ["M9", 119.360, 275.000], ["M9", 119.360, 281.000], ["M9", 127.360, 319.000], ["M9", 127.360, 325.000], ["M9", 127.360, 331.000], ["M9", 119.360, 319.000], ["M9", 119.360, 325.000], ["M9", 119.360, 331.000], ["M9", 127.360, 369.000], ["M9", 127.360, 375.000], ["M9", 127.360, 381.000], ["M9", 119.360, 369.000], ["M9", 119.360, 375.000], ["M9", 119.360, 381.000], ["M9", 127.360, 419.000], ["M9", 127.360, 425.000], ["M9", 127.360, 431.000], ["M9", 119.360, 419.000], ["M9", 119.360, 425.000], ["M9", 119.360, 431.000], ["M9", 175.360, 19.000], ["M9", 175.360, 25.000], ["M9", 175.360, 31.000], ["M9", 175.360, 69.000], ["M9", 175.360, 75.000], ["M9", 175.360, 81.000], ["M9", 175.360, 119.000], ["M9", 175.360, 125.000], ["M9", 175.360, 131.000], ["M9", 175.360, 169.000], ["M9", 175.360, 175.000], ["M9", 175.360, 181.000], ["M9", 175.360, 219.000], ["M9", 175.360, 225.000], ["M9", 175.360, 231.000], ["M9", 175.360, 269.000], ["M9", 175.360, 275.000], ["M9", 175.360, 281.000], ["M9", 175.360, 319.000], ["M9", 175.360, 325.000], ["M9", 175.360, 331.000], ["M9", 175.360, 369.000], ["M9", 175.360, 375.000], ["M9", 175.360, 381.000], ["M9", 175.360, 419.000], ["M9", 175.360, 425.000], ["M9", 175.360, 431.000], ["M9", 231.360, 19.000], ["M9", 231.360, 25.000], ["M9", 231.360, 31.000], ["M9", 223.360, 19.000], ["M9", 223.360, 25.000], ["M9", 223.360, 31.000], ["M9", 231.360, 69.000], ["M9", 231.360, 75.000], ["M9", 231.360, 81.000], ["M9", 223.360, 69.000], ["M9", 223.360, 75.000], ["M9", 223.360, 81.000], ["M9", 231.360, 119.000], ["M9", 231.360, 125.000], ["M9", 231.360, 131.000], ["M9", 223.360, 119.000], ["M9", 223.360, 125.000], ["M9", 223.360, 131.000], ["M9", 231.360, 169.000], ["M9", 231.360, 175.000], ["M9", 231.360, 181.000], ["M9", 223.360, 169.000], ["M9", 223.360, 175.000], ["M9", 223.360, 181.000], ["M9", 231.360, 219.000], ["M9", 231.360, 225.000], ["M9", 231.360, 231.000], ["M9", 223.360, 219.000], ["M9", 223.360, 225.000], ["M9", 223.360, 231.000], ["M9", 231.360, 269.000], ["M9", 231.360, 275.000], ["M9", 231.360, 281.000], ["M9", 223.360, 269.000], ["M9", 223.360, 275.000], ["M9", 223.360, 281.000], ["M9", 231.360, 319.000], ["M9", 231.360, 325.000], ["M9", 231.360, 331.000], ["M9", 223.360, 319.000], ["M9", 223.360, 325.000], ["M9", 223.360, 331.000], ["M9", 231.360, 369.000], ["M9", 231.360, 375.000], ["M9", 231.360, 381.000], ["M9", 223.360, 369.000], ["M9", 223.360, 375.000], ["M9", 223.360, 381.000], ["M9", 231.360, 419.000], ["M9", 231.360, 425.000], ["M9", 231.360, 431.000], ["M9", 223.360, 419.000], ["M9", 223.360, 425.000], ["M9", 223.360, 431.000], ["M9", 279.360, 19.000], ["M9", 279.360, 25.000], ["M9", 279.360, 31.000], ["M9", 271.360, 19.000], ["M9", 271.360, 25.000], ["M9", 271.360, 31.000], ["M9", 279.360, 69.000], ["M9", 279.360, 75.000], ["M9", 279.360, 81.000], ["M9", 271.360, 69.000], ["M9", 271.360, 75.000], ["M9", 271.360, 81.000], ["M9", 279.360, 119.000], ["M9", 279.360, 125.000], ["M9", 279.360, 131.000], ["M9", 271.360, 119.000], ["M9", 271.360, 125.000], ["M9", 271.360, 131.000], ["M9", 279.360, 169.000], ["M9", 279.360, 175.000], ["M9", 279.360, 181.000], ["M9", 271.360, 169.000], ["M9", 271.360, 175.000], ["M9", 271.360, 181.000], ["M9", 279.360, 219.000], ["M9", 279.360, 225.000], ["M9", 279.360, 231.000], ["M9", 271.360, 219.000], ["M9", 271.360, 225.000], ["M9", 271.360, 231.000], ["M9", 279.360, 269.000], ["M9", 279.360, 275.000], ["M9", 279.360, 281.000], ["M9", 271.360, 269.000], ["M9", 271.360, 275.000], ["M9", 271.360, 281.000], ["M9", 279.360, 319.000], ["M9", 279.360, 325.000], ["M9", 279.360, 331.000], ["M9", 271.360, 319.000], ["M9", 271.360, 325.000], ["M9", 271.360, 331.000], ["M9", 279.360, 369.000], ["M9", 279.360, 375.000], ["M9", 279.360, 381.000], ["M9", 271.360, 369.000], ["M9", 271.360, 375.000], ["M9", 271.360, 381.000], ["M9", 279.360, 419.000], ["M9", 279.360, 425.000], ["M9", 279.360, 431.000], ["M9", 271.360, 419.000], ["M9", 271.360, 425.000], ["M9", 271.360, 431.000], ["M9", 327.360, 19.000], ["M9", 327.360, 25.000], ["M9", 327.360, 31.000], ["M9", 319.360, 19.000], ["M9", 319.360, 25.000], ["M9", 319.360, 31.000], ["M9", 327.360, 69.000], ["M9", 327.360, 75.000], ["M9", 327.360, 81.000], ["M9", 319.360, 69.000], ["M9", 319.360, 75.000], ["M9", 319.360, 81.000], ["M9", 327.360, 119.000], ["M9", 327.360, 125.000], ["M9", 327.360, 131.000], ["M9", 319.360, 119.000], ["M9", 319.360, 125.000], ["M9", 319.360, 131.000], ["M9", 327.360, 169.000], ["M9", 327.360, 175.000], ["M9", 327.360, 181.000], ["M9", 319.360, 169.000], ["M9", 319.360, 175.000], ["M9", 319.360, 181.000], ["M9", 327.360, 219.000], ["M9", 327.360, 225.000], ["M9", 327.360, 231.000], ["M9", 319.360, 219.000], ["M9", 319.360, 225.000], ["M9", 319.360, 231.000], ["M9", 327.360, 269.000], ["M9", 327.360, 275.000], ["M9", 327.360, 281.000], ["M9", 319.360, 269.000], ["M9", 319.360, 275.000], ["M9", 319.360, 281.000], ["M9", 327.360, 319.000], ["M9", 327.360, 325.000], ["M9", 327.360, 331.000], ["M9", 319.360, 319.000], ["M9", 319.360, 325.000], ["M9", 319.360, 331.000], ["M9", 327.360, 369.000], ["M9", 327.360, 375.000], ["M9", 327.360, 381.000], ["M9", 319.360, 369.000], ["M9", 319.360, 375.000], ["M9", 319.360, 381.000], ["M9", 327.360, 419.000], ["M9", 327.360, 425.000], ["M9", 327.360, 431.000], ["M9", 319.360, 419.000], ["M9", 319.360, 425.000], ["M9", 319.360, 431.000], ["M9", 375.360, 19.000], ["M9", 375.360, 25.000], ["M9", 375.360, 31.000], ["M9", 375.360, 69.000], ["M9", 375.360, 75.000], ["M9", 375.360, 81.000], ["M9", 375.360, 119.000], ["M9", 375.360, 125.000], ["M9", 375.360, 131.000], ["M9", 375.360, 169.000], ["M9", 375.360, 175.000], ["M9", 375.360, 181.000], ["M9", 375.360, 219.000], ["M9", 375.360, 225.000], ["M9", 375.360, 231.000], ["M9", 375.360, 269.000], ["M9", 375.360, 275.000], ["M9", 375.360, 281.000], ["M9", 375.360, 319.000], ["M9", 375.360, 325.000], ["M9", 375.360, 331.000], ["M9", 375.360, 369.000], ["M9", 375.360, 375.000], ["M9", 375.360, 381.000], ["M9", 375.360, 419.000], ["M9", 375.360, 425.000], ["M9", 375.360, 431.000], ["M9", 431.360, 19.000], ["M9", 431.360, 25.000], ["M9", 431.360, 31.000], ["M9", 423.360, 19.000], ["M9", 423.360, 25.000], ["M9", 423.360, 31.000], ["M9", 431.360, 69.000], ["M9", 431.360, 75.000], ["M9", 431.360, 81.000], ["M9", 423.360, 69.000], ["M9", 423.360, 75.000], ["M9", 423.360, 81.000], ["M9", 431.360, 119.000], ["M9", 431.360, 125.000], ["M9", 431.360, 131.000], ["M9", 423.360, 119.000], ["M9", 423.360, 125.000], ["M9", 423.360, 131.000], ["M9", 431.360, 169.000], ["M9", 431.360, 175.000], ["M9", 431.360, 181.000], ["M9", 423.360, 169.000], ["M9", 423.360, 175.000], ["M9", 423.360, 181.000], ["M9", 431.360, 219.000], ["M9", 431.360, 225.000], ["M9", 431.360, 231.000], ["M9", 423.360, 219.000], ["M9", 423.360, 225.000], ["M9", 423.360, 231.000], ["M9", 431.360, 269.000], ["M9", 431.360, 275.000], ["M9", 431.360, 281.000], ["M9", 423.360, 269.000], ["M9", 423.360, 275.000], ["M9", 423.360, 281.000], ["M9", 431.360, 319.000], ["M9", 431.360, 325.000], ["M9", 431.360, 331.000], ["M9", 423.360, 319.000], ["M9", 423.360, 325.000], ["M9", 423.360, 331.000], ["M9", 431.360, 369.000], ["M9", 431.360, 375.000], ["M9", 431.360, 381.000], ["M9", 423.360, 369.000], ["M9", 423.360, 375.000], ["M9", 423.360, 381.000], ["M9", 431.360, 419.000], ["M9", 431.360, 425.000], ["M9", 431.360, 431.000], ["M9", 423.360, 419.000], ["M9", 423.360, 425.000], ["M9", 423.360, 431.000], ["M9", 479.360, 19.000], ["M9", 479.360, 25.000], ["M9", 479.360, 31.000], ["M9", 471.360, 19.000], ["M9", 471.360, 25.000], ["M9", 471.360, 31.000], ["M9", 479.360, 69.000], ["M9", 479.360, 75.000], ["M9", 479.360, 81.000], ["M9", 471.360, 69.000], ["M9", 471.360, 75.000], ["M9", 471.360, 81.000], ["M9", 479.360, 119.000], ["M9", 479.360, 125.000], ["M9", 479.360, 131.000], ["M9", 471.360, 119.000], ["M9", 471.360, 125.000], ["M9", 471.360, 131.000], ["M9", 479.360, 169.000], ["M9", 479.360, 175.000], ["M9", 479.360, 181.000], ["M9", 471.360, 169.000], ["M9", 471.360, 175.000], ["M9", 471.360, 181.000], ["M9", 479.360, 219.000], ["M9", 479.360, 225.000], ["M9", 479.360, 231.000], ["M9", 471.360, 219.000], ["M9", 471.360, 225.000], ["M9", 471.360, 231.000], ["M9", 479.360, 269.000], ["M9", 479.360, 275.000], ["M9", 479.360, 281.000], ["M9", 471.360, 269.000], ["M9", 471.360, 275.000], ["M9", 471.360, 281.000], ["M9", 479.360, 319.000], ["M9", 479.360, 325.000], ["M9", 479.360, 331.000], ["M9", 471.360, 319.000], ["M9", 471.360, 325.000], ["M9", 471.360, 331.000], ["M9", 479.360, 369.000], ["M9", 479.360, 375.000], ["M9", 479.360, 381.000], ["M9", 471.360, 369.000], ["M9", 471.360, 375.000], ["M9", 471.360, 381.000], ["M9", 479.360, 419.000], ["M9", 479.360, 425.000], ["M9", 479.360, 431.000], ["M9", 471.360, 419.000], ["M9", 471.360, 425.000], ["M9", 471.360, 431.000]]
sources.VSS = [["M9", 51.360, 44.000], ["M9", 51.360, 50.000], ["M9", 51.360, 56.000], ["M9", 43.360, 44.000], ["M9", 43.360, 50.000], ["M9", 43.360, 56.000], ["M9", 51.360, 94.000], ["M9", 51.360, 100.000], ["M9", 51.360, 106.000], ["M9", 43.360, 94.000], ["M9", 43.360, 100.000], ["M9", 43.360, 106.000], ["M9", 51.360, 144.000], ["M9", 51.360, 150.000], ["M9", 51.360, 156.000], ["M9", 43.360, 144.000], ["M9", 43.360, 150.000], ["M9", 43.360, 156.000], ["M9", 51.360, 194.000], ["M9", 51.360, 200.000], ["M9", 51.360, 206.000], ["M9", 43.360, 194.000], ["M9", 43.360, 200.000], ["M9", 43.360, 206.000], ["M9", 51.360, 244.000], ["M9", 51.360, 250.000], ["M9", 51.360, 256.000], ["M9", 43.360, 244.000], ["M9", 43.360, 250.000], ["M9", 43.360, 256.000], ["M9", 51.360, 294.000], ["M9", 51.360, 300.000], ["M9", 51.360, 306.000], ["M9", 43.360, 294.000], ["M9", 43.360, 300.000], ["M9", 43.360, 306.000], ["M9", 51.360, 344.000], ["M9", 51.360, 350.000], ["M9", 51.360, 356.000], ["M9", 43.360, 344.000], ["M9", 43.360, 350.000], ["M9", 43.360, 356.000], ["M9", 51.360, 394.000], ["M9", 51.360, 400.000], ["M9", 51.360, 406.000], ["M9", 43.360, 394.000], ["M9", 43.360, 400.000], ["M9", 43.360, 406.000], ["M9", 99.360, 44.000], ["M9", 99.360, 50.000], ["M9", 99.360, 56.000], ["M9", 99.360, 94.000], ["M9", 99.360, 100.000], ["M9", 99.360, 106.000], ["M9", 99.360, 144.000], ["M9", 99.360, 150.000], ["M9", 99.360, 156.000], ["M9", 99.360, 194.000], ["M9", 99.360, 200.000], ["M9", 99.360, 206.000], ["M9", 99.360, 244.000], ["M9", 99.360, 250.000], ["M9", 99.360, 256.000], ["M9", 99.360, 294.000], ["M9", 99.360, 300.000], ["M9", 99.360, 306.000], ["M9", 99.360, 344.000], ["M9", 99.360, 350.000], ["M9", 99.360, 356.000], ["M9", 99.360, 394.000], ["M9", 99.360, 400.000], ["M9", 99.360, 406.000], ["M9", 155.360, 44.000], ["M9", 155.360, 50.000], ["M9", 155.360, 56.000], ["M9", 147.360, 44.000], ["M9", 147.360, 50.000], ["M9", 147.360, 56.000], ["M9", 155.360, 94.000], ["M9", 155.360, 100.000], ["M9", 155.360, 106.000], ["M9", 147.360, 94.000], ["M9", 147.360, 100.000], ["M9", 147.360, 106.000], ["M9", 155.360, 144.000], ["M9", 155.360, 150.000], ["M9", 155.360, 156.000], ["M9", 147.360, 144.000], ["M9", 147.360, 150.000], ["M9", 147.360, 156.000], ["M9", 155.360, 194.000], ["M9", 155.360, 200.000], ["M9", 155.360, 206.000], ["M9", 147.360, 194.000], ["M9", 147.360, 200.000], ["M9", 147.360, 206.000], ["M9", 155.360, 244.000], ["M9", 155.360, 250.000], ["M9", 155.360, 256.000], ["M9", 147.360, 244.000], ["M9", 147.360, 250.000], ["M9", 147.360, 256.000], ["M9", 155.360, 294.000], ["M9", 155.360, 300.000], ["M9", 155.360, 306.000], ["M9", 147.360, 294.000], ["M9", 147.360, 300.000], ["M9", 147.360, 306.000], ["M9", 155.360, 344.000], ["M9", 155.360, 350.000], ["M9", 155.360, 356.000], ["M9", 147.360, 344.000], ["M9", 147.360, 350.000], ["M9", 147.360, 356.000], ["M9", 155.360, 394.000], ["M9", 155.360, 400.000], ["M9", 155.360, 406.000], ["M9", 147.360, 394.000], ["M9", 147.360, 400.000], ["M9", 147.360, 406.000], ["M9", 203.360, 44.000], ["M9", 203.360, 50.000], ["M9", 203.360, 56.000], ["M9", 195.360, 44.000], ["M9", 195.360, 50.000], ["M9", 195.360, 56.000], ["M9", 203.360, 94.000], ["M9", 203.360, 100.000], ["M9", 203.360, 106.000], ["M9", 195.360, 94.000], ["M9", 195.360, 100.000], ["M9", 195.360, 106.000], ["M9", 203.360, 144.000], ["M9", 203.360, 150.000], ["M9", 203.360, 156.000], ["M9", 195.360, 144.000], ["M9", 195.360, 150.000], ["M9", 195.360, 156.000], ["M9", 203.360, 194.000], ["M9", 203.360, 200.000], ["M9", 203.360, 206.000], ["M9", 195.360, 194.000], ["M9", 195.360, 200.000], ["M9", 195.360, 206.000], ["M9", 203.360, 244.000], ["M9", 203.360, 250.000], ["M9", 203.360, 256.000], ["M9", 195.360, 244.000], ["M9", 195.360, 250.000], ["M9", 195.360, 256.000], ["M9", 203.360, 294.000], ["M9", 203.360, 300.000], ["M9", 203.360, 306.000], ["M9", 195.360, 294.000], ["M9", 195.360, 300.000], ["M9", 195.360, 306.000], ["M9", 203.360, 344.000], ["M9", 203.360, 350.000], ["M9", 203.360, 356.000], ["M9", 195.360, 344.000], ["M9", 195.360, 350.000], ["M9", 195.360, 356.000], ["M9", 203.360, 394.000], ["M9", 203.360, 400.000], ["M9", 203.360, 406.000], ["M9", 195.360, 394.000], ["M9", 195.360, 400.000], ["M9", 195.360, 406.000], ["M9", 251.360, 44.000], ["M9", 251.360, 50.000], ["M9", 251.360, 56.000], ["M9", 243.360, 44.000], ["M9", 243.360, 50.000], ["M9", 243.360, 56.000], ["M9", 251.360, 94.000], ["M9", 251.360, 100.000], ["M9", 251.360, 106.000], ["M9", 243.360, 94.000], ["M9", 243.360, 100.000], ["M9", 243.360, 106.000], ["M9", 251.360, 144.000], ["M9", 251.360, 150.000], ["M9", 251.360, 156.000], ["M9", 243.360, 144.000], ["M9", 243.360, 150.000], ["M9", 243.360, 156.000], ["M9", 251.360, 194.000], ["M9", 251.360, 200.000], ["M9", 251.360, 206.000], ["M9", 243.360, 194.000], ["M9", 243.360, 200.000], ["M9", 243.360, 206.000], ["M9", 251.360, 244.000], ["M9", 251.360, 250.000], ["M9", 251.360, 256.000], ["M9", 243.360, 244.000], ["M9", 243.360, 250.000], ["M9", 243.360, 256.000], ["M9", 251.360, 294.000], ["M9", 251.360, 300.000], ["M9", 251.360, 306.000], ["M9", 243.360, 294.000], ["M9", 243.360, 300.000], ["M9", 243.360, 306.000], ["M9", 251.360, 344.000], ["M9", 251.360, 350.000], ["M9", 251.360, 356.000], ["M9", 243.360, 344.000], ["M9", 243.360, 350.000], ["M9", 243.360, 356.000], ["M9", 251.360, 394.000], ["M9", 251.360, 400.000], ["M9", 251.360, 406.000], ["M9", 243.360, 394.000], ["M9", 243.360, 400.000], ["M9", 243.360, 406.000], ["M9", 299.360, 44.000], ["M9", 299.360, 50.000], ["M9", 299.360, 56.000], ["M9", 299.360, 94.000], ["M9", 299.360, 100.000], ["M9", 299.360, 106.000], ["M9", 299.360, 144.000], ["M9", 299.360, 150.000], ["M9", 299.360, 156.000], ["M9", 299.360, 194.000], ["M9", 299.360, 200.000], ["M9", 299.360, 206.000], ["M9", 299.360, 244.000], ["M9", 299.360, 250.000], ["M9", 299.360, 256.000], ["M9", 299.360, 294.000], ["M9", 299.360, 300.000], ["M9", 299.360, 306.000], ["M9", 299.360, 344.000], ["M9", 299.360, 350.000], ["M9", 299.360, 356.000], ["M9", 299.360, 394.000], ["M9", 299.360, 400.000], ["M9", 299.360, 406.000], ["M9", 355.360, 44.000], ["M9", 355.360, 50.000], ["M9", 355.360, 56.000], ["M9", 347.360, 44.000], ["M9", 347.360, 50.000], ["M9", 347.360, 56.000], ["M9", 355.360, 94.000], ["M9", 355.360, 100.000], ["M9", 355.360, 106.000], ["M9", 347.360, 94.000], ["M9", 347.360, 100.000], ["M9", 347.360, 106.000], ["M9", 355.360, 144.000], ["M9", 355.360, 150.000], ["M9", 355.360, 156.000], ["M9", 347.360, 144.000], ["M9", 347.360, 150.000], ["M9", 347.360, 156.000], ["M9", 355.360, 194.000], ["M9", 355.360, 200.000], ["M9", 355.360, 206.000], ["M9", 347.360, 194.000], ["M9", 347.360, 200.000], ["M9", 347.360, 206.000], ["M9", 355.360, 244.000], ["M9", 355.360, 250.000], ["M9", 355.360, 256.000], ["M9", 347.360, 244.000], ["M9", 347.360, 250.000], ["M9", 347.360, 256.000], ["M9", 355.360, 294.000], ["M9", 355.360, 300.000], ["M9", 355.360, 306.000], ["M9", 347.360, 294.000], ["M9", 347.360, 300.000], ["M9", 347.360, 306.000], ["M9", 355.360, 344.000], ["M9", 355.360, 350.000], ["M9", 355.360, 356.000], ["M9", 347.360, 344.000], ["M9", 347.360, 350.000], ["M9", 347.360, 356.000], ["M9", 355.360, 394.000], ["M9", 355.360, 400.000], ["M9", 355.360, 406.000], ["M9", 347.360, 394.000], ["M9", 347.360, 400.000], ["M9", 347.360, 406.000], ["M9", 403.360, 44.000], ["M9", 403.360, 50.000], ["M9", 403.360, 56.000], ["M9", 395.360, 44.000], ["M9", 395.360, 50.000], ["M9", 395.360, 56.000], ["M9", 403.360, 94.000], ["M9", 403.360, 100.000], ["M9", 403.360, 106.000], ["M9", 395.360, 94.000], ["M9", 395.360, 100.000], ["M9", 395.360, 106.000], ["M9", 403.360, 144.000], ["M9", 403.360, 150.000], ["M9", 403.360, 156.000], ["M9", 395.360, 144.000], ["M9", 395.360, 150.000], ["M9", 395.360, 156.000], ["M9", 403.360, 194.000], ["M9", 403.360, 200.000], ["M9", 403.360, 206.000], ["M9", 395.360, 194.000], ["M9", 395.360, 200.000], ["M9", 395.360, 206.000], ["M9", 403.360, 244.000], ["M9", 403.360, 250.000], ["M9", 403.360, 256.000], ["M9", 395.360, 244.000], ["M9", 395.360, 250.000], ["M9", 395.360, 256.000], ["M9", 403.360, 294.000], ["M9", 403.360, 300.000], ["M9", 403.360, 306.000], ["M9", 395.360, 294.000], ["M9", 395.360, 300.000], ["M9", 395.360, 306.000], ["M9", 403.360, 344.000], ["M9", 403.360, 350.000], ["M9", 403.360, 356.000], ["M9", 395.360, 344.000], ["M9", 395.360, 350.000], ["M9", 395.360, 356.000], ["M9", 403.360, 394.000], ["M9", 403.360, 400.000], ["M9", 403.360, 406.000], ["M9", 395.360, 394.000], ["M9", 395.360, 400.000], ["M9", 395.360, 406.000], ["M9", 451.360, 44.000], ["M9", 451.360, 50.000], ["M9", 451.360, 56.000], ["M9", 443.360, 44.000], ["M9", 443.360, 50.000], ["M9", 443.360, 56.000], ["M9", 451.360, 94.000], ["M9", 451.360, 100.000], ["M9", 451.360, 106.000], ["M9", 443.360, 94.000], ["M9", 443.360, 100.000], ["M9", 443.360, 106.000], ["M9", 451.360, 144.000], ["M9", 451.360, 150.000], ["M9", 451.360, 156.000], ["M9", 443.360, 144.000], ["M9", 443.360, 150.000], ["M9", 443.360, 156.000], ["M9", 451.360, 194.000], ["M9", 451.360, 200.000], ["M9", 451.360, 206.000], ["M9", 443.360, 194.000], ["M9", 443.360, 200.000], ["M9", 443.360, 206.000], ["M9", 451.360, 244.000], ["M9", 451.360, 250.000], ["M9", 451.360, 256.000], ["M9", 443.360, 244.000], ["M9", 443.360, 250.000], ["M9", 443.360, 256.000], ["M9", 451.360, 294.000], ["M9", 451.360, 300.000], ["M9", 451.360, 306.000], ["M9", 443.360, 294.000], ["M9", 443.360, 300.000], ["M9", 443.360, 306.000], ["M9", 451.360, 344.000], ["M9", 451.360, 350.000], ["M9", 451.360, 356.000], ["M9", 443.360, 344.000], ["M9", 443.360, 350.000], ["M9", 443.360, 356.000], ["M9", 451.360, 394.000], ["M9", 451.360, 400.000], ["M9", 451.360, 406.000], ["M9", 443.360, 394.000], ["M9", 443.360, 400.000], ["M9", 443.360, 406.000], ["M9", 499.360, 44.000], ["M9", 499.360, 50.000], ["M9", 499.360, 56.000], ["M9", 499.360, 94.000], ["M9", 499.360, 100.000], ["M9", 499.360, 106.000], ["M9", 499.360, 144.000], ["M9", 499.360, 150.000], ["M9", 499.360, 156.000], ["M9", 499.360, 194.000], ["M9", 499.360, 200.000], ["M9", 499.360, 206.000], ["M9", 499.360, 244.000], ["M9", 499.360, 250.000], ["M9", 499.360, 256.000], ["M9", 499.360, 294.000], ["M9", 499.360, 300.000], ["M9", 499.360, 306.000], ["M9", 499.360, 344.000], ["M9", 499.360, 350.000], ["M9", 499.360, 356.000], ["M9", 499.360, 394.000], ["M9", 499.360, 400.000], ["M9", 499.360, 406.000]]
