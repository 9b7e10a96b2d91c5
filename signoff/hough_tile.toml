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

# The tile's only unread input and only constant output follow from its port list, which is
# the same for every tile and for the top's scan plan.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no reset bypass and no memory, so test mode has nothing to switch inside it"

[[allow]]
what = "constant_output"
names = ["candidate_angle[3]"]
reason = "the local angle runs from 0 to 5 at six angles per tile, so the top bit of the four-bit field is always zero"

# The top feeds the tile's Metal5 straps where its TopMetal1 straps cross them, 75.6 um apart, with
# the ground straps half a pitch from the supply straps.
[power]
sources.VDD = [
  ["Metal5", 24.2, 677.56], ["Metal5", 99.8, 677.56], ["Metal5", 175.4, 677.56], ["Metal5", 251.0, 677.56],
  ["Metal5", 326.6, 677.56], ["Metal5", 402.2, 677.56], ["Metal5", 477.8, 677.56], ["Metal5", 553.4, 677.56],
  ["Metal5", 629.0, 677.56], ["Metal5", 24.2, 637.56], ["Metal5", 99.8, 637.56], ["Metal5", 175.4, 637.56],
  ["Metal5", 251.0, 637.56], ["Metal5", 326.6, 637.56], ["Metal5", 402.2, 637.56], ["Metal5", 477.8, 637.56],
  ["Metal5", 553.4, 637.56], ["Metal5", 629.0, 637.56], ["Metal5", 24.2, 597.56], ["Metal5", 99.8, 597.56],
  ["Metal5", 175.4, 597.56], ["Metal5", 251.0, 597.56], ["Metal5", 326.6, 597.56], ["Metal5", 402.2, 597.56],
  ["Metal5", 477.8, 597.56], ["Metal5", 553.4, 597.56], ["Metal5", 629.0, 597.56], ["Metal5", 24.2, 557.56],
  ["Metal5", 99.8, 557.56], ["Metal5", 175.4, 557.56], ["Metal5", 251.0, 557.56], ["Metal5", 326.6, 557.56],
  ["Metal5", 402.2, 557.56], ["Metal5", 477.8, 557.56], ["Metal5", 553.4, 557.56], ["Metal5", 629.0, 557.56],
  ["Metal5", 24.2, 517.56], ["Metal5", 99.8, 517.56], ["Metal5", 175.4, 517.56], ["Metal5", 251.0, 517.56],
  ["Metal5", 326.6, 517.56], ["Metal5", 402.2, 517.56], ["Metal5", 477.8, 517.56], ["Metal5", 553.4, 517.56],
  ["Metal5", 629.0, 517.56], ["Metal5", 24.2, 477.56], ["Metal5", 99.8, 477.56], ["Metal5", 175.4, 477.56],
  ["Metal5", 251.0, 477.56], ["Metal5", 326.6, 477.56], ["Metal5", 402.2, 477.56], ["Metal5", 477.8, 477.56],
  ["Metal5", 553.4, 477.56], ["Metal5", 629.0, 477.56], ["Metal5", 24.2, 437.56], ["Metal5", 99.8, 437.56],
  ["Metal5", 175.4, 437.56], ["Metal5", 251.0, 437.56], ["Metal5", 326.6, 437.56], ["Metal5", 402.2, 437.56],
  ["Metal5", 477.8, 437.56], ["Metal5", 553.4, 437.56], ["Metal5", 629.0, 437.56], ["Metal5", 24.2, 397.56],
  ["Metal5", 99.8, 397.56], ["Metal5", 175.4, 397.56], ["Metal5", 251.0, 397.56], ["Metal5", 326.6, 397.56],
  ["Metal5", 402.2, 397.56], ["Metal5", 477.8, 397.56], ["Metal5", 553.4, 397.56], ["Metal5", 629.0, 397.56],
  ["Metal5", 24.2, 357.56], ["Metal5", 99.8, 357.56], ["Metal5", 175.4, 357.56], ["Metal5", 251.0, 357.56],
  ["Metal5", 326.6, 357.56], ["Metal5", 402.2, 357.56], ["Metal5", 477.8, 357.56], ["Metal5", 553.4, 357.56],
  ["Metal5", 629.0, 357.56], ["Metal5", 24.2, 317.56], ["Metal5", 99.8, 317.56], ["Metal5", 175.4, 317.56],
  ["Metal5", 251.0, 317.56], ["Metal5", 326.6, 317.56], ["Metal5", 402.2, 317.56], ["Metal5", 477.8, 317.56],
  ["Metal5", 553.4, 317.56], ["Metal5", 629.0, 317.56], ["Metal5", 24.2, 277.56], ["Metal5", 99.8, 277.56],
  ["Metal5", 175.4, 277.56], ["Metal5", 251.0, 277.56], ["Metal5", 326.6, 277.56], ["Metal5", 402.2, 277.56],
  ["Metal5", 477.8, 277.56], ["Metal5", 553.4, 277.56], ["Metal5", 629.0, 277.56], ["Metal5", 24.2, 237.56],
  ["Metal5", 99.8, 237.56], ["Metal5", 175.4, 237.56], ["Metal5", 251.0, 237.56], ["Metal5", 326.6, 237.56],
  ["Metal5", 402.2, 237.56], ["Metal5", 477.8, 237.56], ["Metal5", 553.4, 237.56], ["Metal5", 629.0, 237.56],
  ["Metal5", 24.2, 197.56], ["Metal5", 99.8, 197.56], ["Metal5", 175.4, 197.56], ["Metal5", 251.0, 197.56],
  ["Metal5", 326.6, 197.56], ["Metal5", 402.2, 197.56], ["Metal5", 477.8, 197.56], ["Metal5", 553.4, 197.56],
  ["Metal5", 629.0, 197.56], ["Metal5", 24.2, 157.56], ["Metal5", 99.8, 157.56], ["Metal5", 175.4, 157.56],
  ["Metal5", 251.0, 157.56], ["Metal5", 326.6, 157.56], ["Metal5", 402.2, 157.56], ["Metal5", 477.8, 157.56],
  ["Metal5", 553.4, 157.56], ["Metal5", 629.0, 157.56], ["Metal5", 24.2, 117.56], ["Metal5", 99.8, 117.56],
  ["Metal5", 175.4, 117.56], ["Metal5", 251.0, 117.56], ["Metal5", 326.6, 117.56], ["Metal5", 402.2, 117.56],
  ["Metal5", 477.8, 117.56], ["Metal5", 553.4, 117.56], ["Metal5", 629.0, 117.56], ["Metal5", 24.2, 77.56],
  ["Metal5", 99.8, 77.56], ["Metal5", 175.4, 77.56], ["Metal5", 251.0, 77.56], ["Metal5", 326.6, 77.56],
  ["Metal5", 402.2, 77.56], ["Metal5", 477.8, 77.56], ["Metal5", 553.4, 77.56], ["Metal5", 629.0, 77.56],
  ["Metal5", 24.2, 37.56], ["Metal5", 99.8, 37.56], ["Metal5", 175.4, 37.56], ["Metal5", 251.0, 37.56],
  ["Metal5", 326.6, 37.56], ["Metal5", 402.2, 37.56], ["Metal5", 477.8, 37.56], ["Metal5", 553.4, 37.56],
  ["Metal5", 629.0, 37.56],
]
sources.VSS = [
  ["Metal5", 62.0, 657.56], ["Metal5", 137.6, 657.56], ["Metal5", 213.2, 657.56], ["Metal5", 288.8, 657.56],
  ["Metal5", 364.4, 657.56], ["Metal5", 440.0, 657.56], ["Metal5", 515.6, 657.56], ["Metal5", 591.2, 657.56],
  ["Metal5", 666.8, 657.56], ["Metal5", 62.0, 617.56], ["Metal5", 137.6, 617.56], ["Metal5", 213.2, 617.56],
  ["Metal5", 288.8, 617.56], ["Metal5", 364.4, 617.56], ["Metal5", 440.0, 617.56], ["Metal5", 515.6, 617.56],
  ["Metal5", 591.2, 617.56], ["Metal5", 666.8, 617.56], ["Metal5", 62.0, 577.56], ["Metal5", 137.6, 577.56],
  ["Metal5", 213.2, 577.56], ["Metal5", 288.8, 577.56], ["Metal5", 364.4, 577.56], ["Metal5", 440.0, 577.56],
  ["Metal5", 515.6, 577.56], ["Metal5", 591.2, 577.56], ["Metal5", 666.8, 577.56], ["Metal5", 62.0, 537.56],
  ["Metal5", 137.6, 537.56], ["Metal5", 213.2, 537.56], ["Metal5", 288.8, 537.56], ["Metal5", 364.4, 537.56],
  ["Metal5", 440.0, 537.56], ["Metal5", 515.6, 537.56], ["Metal5", 591.2, 537.56], ["Metal5", 666.8, 537.56],
  ["Metal5", 62.0, 497.56], ["Metal5", 137.6, 497.56], ["Metal5", 213.2, 497.56], ["Metal5", 288.8, 497.56],
  ["Metal5", 364.4, 497.56], ["Metal5", 440.0, 497.56], ["Metal5", 515.6, 497.56], ["Metal5", 591.2, 497.56],
  ["Metal5", 666.8, 497.56], ["Metal5", 62.0, 457.56], ["Metal5", 137.6, 457.56], ["Metal5", 213.2, 457.56],
  ["Metal5", 288.8, 457.56], ["Metal5", 364.4, 457.56], ["Metal5", 440.0, 457.56], ["Metal5", 515.6, 457.56],
  ["Metal5", 591.2, 457.56], ["Metal5", 666.8, 457.56], ["Metal5", 62.0, 417.56], ["Metal5", 137.6, 417.56],
  ["Metal5", 213.2, 417.56], ["Metal5", 288.8, 417.56], ["Metal5", 364.4, 417.56], ["Metal5", 440.0, 417.56],
  ["Metal5", 515.6, 417.56], ["Metal5", 591.2, 417.56], ["Metal5", 666.8, 417.56], ["Metal5", 62.0, 377.56],
  ["Metal5", 137.6, 377.56], ["Metal5", 213.2, 377.56], ["Metal5", 288.8, 377.56], ["Metal5", 364.4, 377.56],
  ["Metal5", 440.0, 377.56], ["Metal5", 515.6, 377.56], ["Metal5", 591.2, 377.56], ["Metal5", 666.8, 377.56],
  ["Metal5", 62.0, 337.56], ["Metal5", 137.6, 337.56], ["Metal5", 213.2, 337.56], ["Metal5", 288.8, 337.56],
  ["Metal5", 364.4, 337.56], ["Metal5", 440.0, 337.56], ["Metal5", 515.6, 337.56], ["Metal5", 591.2, 337.56],
  ["Metal5", 666.8, 337.56], ["Metal5", 62.0, 297.56], ["Metal5", 137.6, 297.56], ["Metal5", 213.2, 297.56],
  ["Metal5", 288.8, 297.56], ["Metal5", 364.4, 297.56], ["Metal5", 440.0, 297.56], ["Metal5", 515.6, 297.56],
  ["Metal5", 591.2, 297.56], ["Metal5", 666.8, 297.56], ["Metal5", 62.0, 257.56], ["Metal5", 137.6, 257.56],
  ["Metal5", 213.2, 257.56], ["Metal5", 288.8, 257.56], ["Metal5", 364.4, 257.56], ["Metal5", 440.0, 257.56],
  ["Metal5", 515.6, 257.56], ["Metal5", 591.2, 257.56], ["Metal5", 666.8, 257.56], ["Metal5", 62.0, 217.56],
  ["Metal5", 137.6, 217.56], ["Metal5", 213.2, 217.56], ["Metal5", 288.8, 217.56], ["Metal5", 364.4, 217.56],
  ["Metal5", 440.0, 217.56], ["Metal5", 515.6, 217.56], ["Metal5", 591.2, 217.56], ["Metal5", 666.8, 217.56],
  ["Metal5", 62.0, 177.56], ["Metal5", 137.6, 177.56], ["Metal5", 213.2, 177.56], ["Metal5", 288.8, 177.56],
  ["Metal5", 364.4, 177.56], ["Metal5", 440.0, 177.56], ["Metal5", 515.6, 177.56], ["Metal5", 591.2, 177.56],
  ["Metal5", 666.8, 177.56], ["Metal5", 62.0, 137.56], ["Metal5", 137.6, 137.56], ["Metal5", 213.2, 137.56],
  ["Metal5", 288.8, 137.56], ["Metal5", 364.4, 137.56], ["Metal5", 440.0, 137.56], ["Metal5", 515.6, 137.56],
  ["Metal5", 591.2, 137.56], ["Metal5", 666.8, 137.56], ["Metal5", 62.0, 97.56], ["Metal5", 137.6, 97.56],
  ["Metal5", 213.2, 97.56], ["Metal5", 288.8, 97.56], ["Metal5", 364.4, 97.56], ["Metal5", 440.0, 97.56],
  ["Metal5", 515.6, 97.56], ["Metal5", 591.2, 97.56], ["Metal5", 666.8, 97.56], ["Metal5", 62.0, 57.56],
  ["Metal5", 137.6, 57.56], ["Metal5", 213.2, 57.56], ["Metal5", 288.8, 57.56], ["Metal5", 364.4, 57.56],
  ["Metal5", 440.0, 57.56], ["Metal5", 515.6, 57.56], ["Metal5", 591.2, 57.56], ["Metal5", 666.8, 57.56],
  ["Metal5", 62.0, 17.56], ["Metal5", 137.6, 17.56], ["Metal5", 213.2, 17.56], ["Metal5", 288.8, 17.56],
  ["Metal5", 364.4, 17.56], ["Metal5", 440.0, 17.56], ["Metal5", 515.6, 17.56], ["Metal5", 591.2, 17.56],
  ["Metal5", 666.8, 17.56],
]
