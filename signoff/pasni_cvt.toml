# The deck set is chosen by the variable "decks": "main" (default) runs the kit's
# main DRC rules, as a release run does above 10,000 cells; "extra" adds the
# kit's extra rules (maximum rule set, latch-up), which run for hours on this die.
include = ["signoff/pasni_cvt.limits.toml", "signoff/pasni_cvt.decks_$decks.toml"]
design = "designs/pasni_cvt.json"
patience = 3

[files]
synth = "build/pasni_cvt/synth.v"
odb = "build/pasni_cvt/final.odb"
gds = "build/pasni_cvt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pasni_cvt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pasni_cvt.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hough_tile"
lef = "build/hough_tile/views/hough_tile.lef"
gds = "build/hough_tile/final.gds"
lib = { slow = "build/hough_tile/views/hough_tile_slow.lib", typical = "build/hough_tile/views/hough_tile_typ.lib", fast = "build/hough_tile/views/hough_tile_fast.lib" }
report = "build/signoff/hough_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, and the RTL ties scan_out[11:8] low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own domain's reset synchronizer, and the other domain's bridge half through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_bridge.request_toggle", "u_registers.u_bridge.acknowledge_toggle"]
reason = "request and acknowledge toggles of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_bridge.request_write", "u_ring_node.u_bridge.request_address", "u_ring_node.u_bridge.request_data",
        "u_registers.u_bridge.acknowledge_status", "u_registers.u_bridge.acknowledge_data"]
reason = "held in registers without reset while a toggle is in flight, and read after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan mode hands both raw resets straight to the flops"

# Cluster words carry their energy in bits 19:10 and the azimuth in bits 9:0, and end-of-event
# words their number in bits 11:0. Bits 29:20 belong to no field and are ignored.
[[allow]]
what = "unread_input"
names = ["cluster_data[20]", "cluster_data[21]", "cluster_data[22]", "cluster_data[23]", "cluster_data[24]",
         "cluster_data[25]", "cluster_data[26]", "cluster_data[27]", "cluster_data[28]", "cluster_data[29]"]
reason = "the cluster word defines no field in bits 29:20, and the interface ignores them"

[vars]
decks = "main"
