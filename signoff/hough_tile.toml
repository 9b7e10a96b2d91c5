include = "signoff/hough_tile.limits.toml"
design = "designs/hough_tile.json"

[files]
synth = "build/hough_tile/synth.v"
odb = "build/hough_tile/final.odb"
gds = "build/hough_tile/final.gds"

# The tile's bench is the top's, so the top's memories need their kit models here.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/hough_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hough_tile.shift.sdc"]

# drivers and loads as at the top
[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# The top spends up to 3.0 ns of each channel crossing: clock to output of the broadcast or
# collection register, about 850 um of buffered channel wire and the far tile's pin.
[[timing.port]]
name = ["hit_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["candidate_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "static"
from = ["tile_index"]
reason = "the top ties each tile's index to its number"
