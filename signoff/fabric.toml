# Fabric top: eight router tiles, four link bridges and eight local stages
include = "signoff/fabric.limits.toml"
design = "designs/fabric.json"
# The top holds eight routed tiles (about 219,000 placed cells in all): every
# tool gets four times its default time.
patience = 4

# The flow's work folders; other runs' folders are judged with
# -D fabric_work=FOLDER and -D tile_work=FOLDER.
[vars]
fabric_work = "build/fabric"
tile_work = "build/tile"

[files]
synth = "$fabric_work/results/asap7/fabric/base/1_2_yosys.v"
odb = "$fabric_work/results/asap7/fabric/base/6_final.odb"
gds = "$fabric_work/results/asap7/fabric/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fabric_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/fabric_shift.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Supply sources: the 36 bumps of the package's 50 um checkerboard. Each pad
# lands on its net's M9 strap over 16 um, given as five points along the
# strap under it, one row of points per bump. The positions are those of the
# bump pins that flow/fabric/bumps.tcl places.
[power.sources]
VDD = [
  ["M9", 22.0, 19.0], ["M9", 22.0, 22.0], ["M9", 22.0, 25.0], ["M9", 22.0, 28.0], ["M9", 22.0, 31.0],
  ["M9", 122.0, 19.0], ["M9", 122.0, 22.0], ["M9", 122.0, 25.0], ["M9", 122.0, 28.0], ["M9", 122.0, 31.0],
  ["M9", 222.0, 19.0], ["M9", 222.0, 22.0], ["M9", 222.0, 25.0], ["M9", 222.0, 28.0], ["M9", 222.0, 31.0],
  ["M9", 322.0, 19.0], ["M9", 322.0, 22.0], ["M9", 322.0, 25.0], ["M9", 322.0, 28.0], ["M9", 322.0, 31.0],
  ["M9", 422.0, 19.0], ["M9", 422.0, 22.0], ["M9", 422.0, 25.0], ["M9", 422.0, 28.0], ["M9", 422.0, 31.0],
  ["M9", 72.0, 69.0], ["M9", 72.0, 72.0], ["M9", 72.0, 75.0], ["M9", 72.0, 78.0], ["M9", 72.0, 81.0],
  ["M9", 172.0, 69.0], ["M9", 172.0, 72.0], ["M9", 172.0, 75.0], ["M9", 172.0, 78.0], ["M9", 172.0, 81.0],
  ["M9", 272.0, 69.0], ["M9", 272.0, 72.0], ["M9", 272.0, 75.0], ["M9", 272.0, 78.0], ["M9", 272.0, 81.0],
  ["M9", 372.0, 69.0], ["M9", 372.0, 72.0], ["M9", 372.0, 75.0], ["M9", 372.0, 78.0], ["M9", 372.0, 81.0],
  ["M9", 22.0, 119.0], ["M9", 22.0, 122.0], ["M9", 22.0, 125.0], ["M9", 22.0, 128.0], ["M9", 22.0, 131.0],
  ["M9", 122.0, 119.0], ["M9", 122.0, 122.0], ["M9", 122.0, 125.0], ["M9", 122.0, 128.0], ["M9", 122.0, 131.0],
  ["M9", 222.0, 119.0], ["M9", 222.0, 122.0], ["M9", 222.0, 125.0], ["M9", 222.0, 128.0], ["M9", 222.0, 131.0],
  ["M9", 322.0, 119.0], ["M9", 322.0, 122.0], ["M9", 322.0, 125.0], ["M9", 322.0, 128.0], ["M9", 322.0, 131.0],
  ["M9", 422.0, 119.0], ["M9", 422.0, 122.0], ["M9", 422.0, 125.0], ["M9", 422.0, 128.0], ["M9", 422.0, 131.0],
  ["M9", 72.0, 169.0], ["M9", 72.0, 172.0], ["M9", 72.0, 175.0], ["M9", 72.0, 178.0], ["M9", 72.0, 181.0],
  ["M9", 172.0, 169.0], ["M9", 172.0, 172.0], ["M9", 172.0, 175.0], ["M9", 172.0, 178.0], ["M9", 172.0, 181.0],
  ["M9", 272.0, 169.0], ["M9", 272.0, 172.0], ["M9", 272.0, 175.0], ["M9", 272.0, 178.0], ["M9", 272.0, 181.0],
  ["M9", 372.0, 169.0], ["M9", 372.0, 172.0], ["M9", 372.0, 175.0], ["M9", 372.0, 178.0], ["M9", 372.0, 181.0],
]
VSS = [
  ["M9", 78.0, 19.0], ["M9", 78.0, 22.0], ["M9", 78.0, 25.0], ["M9", 78.0, 28.0], ["M9", 78.0, 31.0],
  ["M9", 178.0, 19.0], ["M9", 178.0, 22.0], ["M9", 178.0, 25.0], ["M9", 178.0, 28.0], ["M9", 178.0, 31.0],
  ["M9", 278.0, 19.0], ["M9", 278.0, 22.0], ["M9", 278.0, 25.0], ["M9", 278.0, 28.0], ["M9", 278.0, 31.0],
  ["M9", 378.0, 19.0], ["M9", 378.0, 22.0], ["M9", 378.0, 25.0], ["M9", 378.0, 28.0], ["M9", 378.0, 31.0],
  ["M9", 28.0, 69.0], ["M9", 28.0, 72.0], ["M9", 28.0, 75.0], ["M9", 28.0, 78.0], ["M9", 28.0, 81.0],
  ["M9", 128.0, 69.0], ["M9", 128.0, 72.0], ["M9", 128.0, 75.0], ["M9", 128.0, 78.0], ["M9", 128.0, 81.0],
  ["M9", 228.0, 69.0], ["M9", 228.0, 72.0], ["M9", 228.0, 75.0], ["M9", 228.0, 78.0], ["M9", 228.0, 81.0],
  ["M9", 328.0, 69.0], ["M9", 328.0, 72.0], ["M9", 328.0, 75.0], ["M9", 328.0, 78.0], ["M9", 328.0, 81.0],
  ["M9", 428.0, 69.0], ["M9", 428.0, 72.0], ["M9", 428.0, 75.0], ["M9", 428.0, 78.0], ["M9", 428.0, 81.0],
  ["M9", 78.0, 119.0], ["M9", 78.0, 122.0], ["M9", 78.0, 125.0], ["M9", 78.0, 128.0], ["M9", 78.0, 131.0],
  ["M9", 178.0, 119.0], ["M9", 178.0, 122.0], ["M9", 178.0, 125.0], ["M9", 178.0, 128.0], ["M9", 178.0, 131.0],
  ["M9", 278.0, 119.0], ["M9", 278.0, 122.0], ["M9", 278.0, 125.0], ["M9", 278.0, 128.0], ["M9", 278.0, 131.0],
  ["M9", 378.0, 119.0], ["M9", 378.0, 122.0], ["M9", 378.0, 125.0], ["M9", 378.0, 128.0], ["M9", 378.0, 131.0],
  ["M9", 28.0, 169.0], ["M9", 28.0, 172.0], ["M9", 28.0, 175.0], ["M9", 28.0, 178.0], ["M9", 28.0, 181.0],
  ["M9", 128.0, 169.0], ["M9", 128.0, 172.0], ["M9", 128.0, 175.0], ["M9", 128.0, 178.0], ["M9", 128.0, 181.0],
  ["M9", 228.0, 169.0], ["M9", 228.0, 172.0], ["M9", 228.0, 175.0], ["M9", 228.0, 178.0], ["M9", 228.0, 181.0],
  ["M9", 328.0, 169.0], ["M9", 328.0, 172.0], ["M9", 328.0, 175.0], ["M9", 328.0, 178.0], ["M9", 328.0, 181.0],
  ["M9", 428.0, 169.0], ["M9", 428.0, 172.0], ["M9", 428.0, 175.0], ["M9", 428.0, 178.0], ["M9", 428.0, 181.0],
]

# The router tile, hardened at its own level
[[macro]]
name = "twite_tile"
lef = "$fabric_work/tile_abstract/twite_tile.lef"
gds = "$tile_work/results/asap7/tile/base/6_final.gds"
lib = { slow = "$fabric_work/tile_abstract/twite_tile_WC.lib", typical = "$fabric_work/tile_abstract/twite_tile_TC.lib", fast = "$fabric_work/tile_abstract/twite_tile_BC.lib" }
# The tile's run at the same grade. Without it the check took the newest tile
# run on the same GDS, which make signoff now makes at 1.0 GHz (tile_1ghz):
# the run at commit 0a13767 read that run's verdict and its 11.98 mW a tile.
report = "build/signoff/tile/report.json"

# Clock-domain crossings of the link bridges (doc/spec.rst, Link bridges)

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_*.g_vc[*].u_inbound_fifo.read_gray_q", "u_bridge_*.g_vc[*].u_inbound_fifo.write_gray_q",
        "u_bridge_*.g_vc[*].u_outbound_fifo.read_gray_q", "u_bridge_*.g_vc[*].u_outbound_fifo.write_gray_q",
        "u_bridge_*.u_clk_half.phase_q", "u_bridge_*.u_link_half.phase_q"]
reason = "Gray-coded FIFO counts and bridge phases, each into a two-stage sync_cell of the other half's clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_*.g_vc[*].u_inbound_fifo.g_word[*].word_q", "u_bridge_*.g_vc[*].u_outbound_fifo.g_word[*].word_q"]
reason = "FIFO words, read into the other half's output register only once the synchronized write count shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n", "g_bridge_reset[*].leaf_q", "g_bridge_link_reset[*].leaf_q"]
modes = ["func"]
reason = "rst_n and link_rst_n assert asynchronously into reset_sync; each bridge half takes the other domain's reset leaf through its own sync_cell"

# In shift the resets are held released, but scan_en is no longer held, so
# the paths from the reset leaves into the other half's sync_cell exist there too
[[crossing]]
scheme = "reset"
from = ["g_bridge_reset[*].leaf_q", "g_bridge_link_reset[*].leaf_q"]
modes = ["shift"]
reason = "each bridge half takes the other domain's reset leaf through its own sync_cell"

[[crossing]]
scheme = "static"
from = ["quadrant_id"]
to = ["u_tile*.router_id"]
reason = "strap of the quadrant's position, changed only while the fabric is held in reset"
