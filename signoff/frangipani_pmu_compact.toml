# The compact derivative of the base revision
include = "signoff/frangipani_pmu_compact.limits.toml"
design = "design.json"

# The build folder; another one is given with -D build=FOLDER
[vars]
build = "build/compact"

[files]
synth = "$build/synth/frangipani_pmu.v"
def = "$build/layout/7_grid.def"
gds = "$build/layout/7_grid.gds"

# Against the routed layout before the M8 straps of the grid repair
[frozen]
start = "$build/layout/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7"]
reason = "the grid repair adds M8 straps and their cuts to M9 to the routed layout, and nothing else"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.1

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.235]

[[allow]]
what = "unread_input"
names = ["rec*_data[24]"]
reason = "bit 0 of the episode duration: durations 0 and 1 share histogram bin 0 and a higher bit sets every other bin, so synthesis drops it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at any time and released through pmu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset pins straight through the synchronizers, so the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_request_fifo.wr_gray*", "u_config.u_request_fifo.rd_gray*",
        "u_config.u_response_fifo.wr_gray*", "u_config.u_response_fifo.rd_gray*"]
reason = "Gray pointers of the two asynchronous FIFOs, each through a two-flop pmu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_reset.*", "u_link_close.*"]
reason = "the link reset state of one side, seen by the other through a two-flop pmu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_request_fifo.g_word*", "u_config.u_response_fifo.g_word*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"
# Feed points of the SoC's supply bumps on the M9 straps, written by flow/power_sources.py:
# bump columns at 15.066 um from the die's west edge, modulo 20 um (origins 9.882 to 19.818 um give each of the 20 macros 3 or more feed points of each net)
[power]
sources.VDD = [
    ["M9", 39.96, 6.202],
    ["M9", 39.96, 9.535],
    ["M9", 39.96, 12.868],
    ["M9", 34.56, 6.202],
    ["M9", 34.56, 9.535],
    ["M9", 34.56, 12.868],
    ["M9", 77.76, 6.202],
    ["M9", 77.76, 9.535],
    ["M9", 77.76, 12.868],
    ["M9", 72.36, 6.202],
    ["M9", 72.36, 9.535],
    ["M9", 72.36, 12.868],
    ["M9", 115.56, 6.202],
    ["M9", 115.56, 9.535],
    ["M9", 115.56, 12.868],
    ["M9", 110.16, 6.202],
    ["M9", 110.16, 9.535],
    ["M9", 110.16, 12.868],
    ["M9", 158.76, 6.202],
    ["M9", 158.76, 9.535],
    ["M9", 158.76, 12.868],
    ["M9", 153.36, 6.202],
    ["M9", 153.36, 9.535],
    ["M9", 153.36, 12.868],
    ["M9", 196.56, 6.202],
    ["M9", 196.56, 9.535],
    ["M9", 196.56, 12.868],
    ["M9", 191.16, 6.202],
    ["M9", 191.16, 9.535],
    ["M9", 191.16, 12.868],
    ["M9", 239.76, 6.202],
    ["M9", 239.76, 9.535],
    ["M9", 239.76, 12.868],
    ["M9", 234.36, 6.202],
    ["M9", 234.36, 9.535],
    ["M9", 234.36, 12.868],
    ["M9", 277.56, 6.202],
    ["M9", 277.56, 9.535],
    ["M9", 277.56, 12.868],
    ["M9", 272.16, 6.202],
    ["M9", 272.16, 9.535],
    ["M9", 272.16, 12.868],
    ["M9", 18.36, 26.202],
    ["M9", 18.36, 29.535],
    ["M9", 18.36, 32.868],
    ["M9", 12.96, 26.202],
    ["M9", 12.96, 29.535],
    ["M9", 12.96, 32.868],
    ["M9", 56.16, 26.202],
    ["M9", 56.16, 29.535],
    ["M9", 56.16, 32.868],
    ["M9", 50.76, 26.202],
    ["M9", 50.76, 29.535],
    ["M9", 50.76, 32.868],
    ["M9", 99.36, 26.202],
    ["M9", 99.36, 29.535],
    ["M9", 99.36, 32.868],
    ["M9", 93.96, 26.202],
    ["M9", 93.96, 29.535],
    ["M9", 93.96, 32.868],
    ["M9", 137.16, 26.202],
    ["M9", 137.16, 29.535],
    ["M9", 137.16, 32.868],
    ["M9", 131.76, 26.202],
    ["M9", 131.76, 29.535],
    ["M9", 131.76, 32.868],
    ["M9", 174.96, 26.202],
    ["M9", 174.96, 29.535],
    ["M9", 174.96, 32.868],
    ["M9", 218.16, 26.202],
    ["M9", 218.16, 29.535],
    ["M9", 218.16, 32.868],
    ["M9", 212.76, 26.202],
    ["M9", 212.76, 29.535],
    ["M9", 212.76, 32.868],
    ["M9", 255.96, 26.202],
    ["M9", 255.96, 29.535],
    ["M9", 255.96, 32.868],
    ["M9", 250.56, 26.202],
    ["M9", 250.56, 29.535],
    ["M9", 250.56, 32.868],
    ["M9", 39.96, 46.202],
    ["M9", 39.96, 49.535],
    ["M9", 39.96, 52.868],
    ["M9", 34.56, 46.202],
    ["M9", 34.56, 49.535],
    ["M9", 34.56, 52.868],
    ["M9", 77.76, 46.202],
    ["M9", 77.76, 49.535],
    ["M9", 77.76, 52.868],
    ["M9", 72.36, 46.202],
    ["M9", 72.36, 49.535],
    ["M9", 72.36, 52.868],
    ["M9", 115.56, 46.202],
    ["M9", 115.56, 49.535],
    ["M9", 115.56, 52.868],
    ["M9", 110.16, 46.202],
    ["M9", 110.16, 49.535],
    ["M9", 110.16, 52.868],
    ["M9", 158.76, 46.202],
    ["M9", 158.76, 49.535],
    ["M9", 158.76, 52.868],
    ["M9", 153.36, 46.202],
    ["M9", 153.36, 49.535],
    ["M9", 153.36, 52.868],
    ["M9", 196.56, 46.202],
    ["M9", 196.56, 49.535],
    ["M9", 196.56, 52.868],
    ["M9", 191.16, 46.202],
    ["M9", 191.16, 49.535],
    ["M9", 191.16, 52.868],
    ["M9", 239.76, 46.202],
    ["M9", 239.76, 49.535],
    ["M9", 239.76, 52.868],
    ["M9", 234.36, 46.202],
    ["M9", 234.36, 49.535],
    ["M9", 234.36, 52.868],
    ["M9", 277.56, 46.202],
    ["M9", 277.56, 49.535],
    ["M9", 277.56, 52.868],
    ["M9", 272.16, 46.202],
    ["M9", 272.16, 49.535],
    ["M9", 272.16, 52.868],
    ["M9", 18.36, 66.202],
    ["M9", 18.36, 69.535],
    ["M9", 18.36, 72.868],
    ["M9", 12.96, 66.202],
    ["M9", 12.96, 69.535],
    ["M9", 12.96, 72.868],
    ["M9", 56.16, 66.202],
    ["M9", 56.16, 69.535],
    ["M9", 56.16, 72.868],
    ["M9", 50.76, 66.202],
    ["M9", 50.76, 69.535],
    ["M9", 50.76, 72.868],
    ["M9", 99.36, 66.202],
    ["M9", 99.36, 69.535],
    ["M9", 99.36, 72.868],
    ["M9", 93.96, 66.202],
    ["M9", 93.96, 69.535],
    ["M9", 93.96, 72.868],
    ["M9", 137.16, 66.202],
    ["M9", 137.16, 69.535],
    ["M9", 137.16, 72.868],
    ["M9", 131.76, 66.202],
    ["M9", 131.76, 69.535],
    ["M9", 131.76, 72.868],
    ["M9", 174.96, 66.202],
    ["M9", 174.96, 69.535],
    ["M9", 174.96, 72.868],
    ["M9", 218.16, 66.202],
    ["M9", 218.16, 69.535],
    ["M9", 218.16, 72.868],
    ["M9", 212.76, 66.202],
    ["M9", 212.76, 69.535],
    ["M9", 212.76, 72.868],
    ["M9", 255.96, 66.202],
    ["M9", 255.96, 69.535],
    ["M9", 255.96, 72.868],
    ["M9", 250.56, 66.202],
    ["M9", 250.56, 69.535],
    ["M9", 250.56, 72.868],
    ["M9", 39.96, 86.202],
    ["M9", 39.96, 89.535],
    ["M9", 39.96, 92.868],
    ["M9", 34.56, 86.202],
    ["M9", 34.56, 89.535],
    ["M9", 34.56, 92.868],
    ["M9", 77.76, 86.202],
    ["M9", 77.76, 89.535],
    ["M9", 77.76, 92.868],
    ["M9", 72.36, 86.202],
    ["M9", 72.36, 89.535],
    ["M9", 72.36, 92.868],
    ["M9", 115.56, 86.202],
    ["M9", 115.56, 89.535],
    ["M9", 115.56, 92.868],
    ["M9", 110.16, 86.202],
    ["M9", 110.16, 89.535],
    ["M9", 110.16, 92.868],
    ["M9", 158.76, 86.202],
    ["M9", 158.76, 89.535],
    ["M9", 158.76, 92.868],
    ["M9", 153.36, 86.202],
    ["M9", 153.36, 89.535],
    ["M9", 153.36, 92.868],
    ["M9", 196.56, 86.202],
    ["M9", 196.56, 89.535],
    ["M9", 196.56, 92.868],
    ["M9", 191.16, 86.202],
    ["M9", 191.16, 89.535],
    ["M9", 191.16, 92.868],
    ["M9", 239.76, 86.202],
    ["M9", 239.76, 89.535],
    ["M9", 239.76, 92.868],
    ["M9", 234.36, 86.202],
    ["M9", 234.36, 89.535],
    ["M9", 234.36, 92.868],
    ["M9", 277.56, 86.202],
    ["M9", 277.56, 89.535],
    ["M9", 277.56, 92.868],
    ["M9", 272.16, 86.202],
    ["M9", 272.16, 89.535],
    ["M9", 272.16, 92.868],
    ["M9", 18.36, 106.202],
    ["M9", 18.36, 109.535],
    ["M9", 18.36, 112.868],
    ["M9", 12.96, 106.202],
    ["M9", 12.96, 109.535],
    ["M9", 12.96, 112.868],
    ["M9", 56.16, 106.202],
    ["M9", 56.16, 109.535],
    ["M9", 56.16, 112.868],
    ["M9", 50.76, 106.202],
    ["M9", 50.76, 109.535],
    ["M9", 50.76, 112.868],
    ["M9", 99.36, 106.202],
    ["M9", 99.36, 109.535],
    ["M9", 99.36, 112.868],
    ["M9", 93.96, 106.202],
    ["M9", 93.96, 109.535],
    ["M9", 93.96, 112.868],
    ["M9", 137.16, 106.202],
    ["M9", 137.16, 109.535],
    ["M9", 137.16, 112.868],
    ["M9", 131.76, 106.202],
    ["M9", 131.76, 109.535],
    ["M9", 131.76, 112.868],
    ["M9", 174.96, 106.202],
    ["M9", 174.96, 109.535],
    ["M9", 174.96, 112.868],
    ["M9", 218.16, 106.202],
    ["M9", 218.16, 109.535],
    ["M9", 218.16, 112.868],
    ["M9", 212.76, 106.202],
    ["M9", 212.76, 109.535],
    ["M9", 212.76, 112.868],
    ["M9", 255.96, 106.202],
    ["M9", 255.96, 109.535],
    ["M9", 255.96, 112.868],
    ["M9", 250.56, 106.202],
    ["M9", 250.56, 109.535],
    ["M9", 250.56, 112.868],
]
sources.VSS = [
    ["M9", 15.66, 6.202],
    ["M9", 15.66, 9.535],
    ["M9", 15.66, 12.868],
    ["M9", 10.26, 6.202],
    ["M9", 10.26, 9.535],
    ["M9", 10.26, 12.868],
    ["M9", 58.86, 6.202],
    ["M9", 58.86, 9.535],
    ["M9", 58.86, 12.868],
    ["M9", 53.46, 6.202],
    ["M9", 53.46, 9.535],
    ["M9", 53.46, 12.868],
    ["M9", 96.66, 6.202],
    ["M9", 96.66, 9.535],
    ["M9", 96.66, 12.868],
    ["M9", 91.26, 6.202],
    ["M9", 91.26, 9.535],
    ["M9", 91.26, 12.868],
    ["M9", 139.86, 6.202],
    ["M9", 139.86, 9.535],
    ["M9", 139.86, 12.868],
    ["M9", 134.46, 6.202],
    ["M9", 134.46, 9.535],
    ["M9", 134.46, 12.868],
    ["M9", 177.66, 6.202],
    ["M9", 177.66, 9.535],
    ["M9", 177.66, 12.868],
    ["M9", 172.26, 6.202],
    ["M9", 172.26, 9.535],
    ["M9", 172.26, 12.868],
    ["M9", 215.46, 6.202],
    ["M9", 215.46, 9.535],
    ["M9", 215.46, 12.868],
    ["M9", 258.66, 6.202],
    ["M9", 258.66, 9.535],
    ["M9", 258.66, 12.868],
    ["M9", 253.26, 6.202],
    ["M9", 253.26, 9.535],
    ["M9", 253.26, 12.868],
    ["M9", 291.06, 6.202],
    ["M9", 291.06, 9.535],
    ["M9", 291.06, 12.868],
    ["M9", 37.26, 26.202],
    ["M9", 37.26, 29.535],
    ["M9", 37.26, 32.868],
    ["M9", 31.86, 26.202],
    ["M9", 31.86, 29.535],
    ["M9", 31.86, 32.868],
    ["M9", 75.06, 26.202],
    ["M9", 75.06, 29.535],
    ["M9", 75.06, 32.868],
    ["M9", 118.26, 26.202],
    ["M9", 118.26, 29.535],
    ["M9", 118.26, 32.868],
    ["M9", 112.86, 26.202],
    ["M9", 112.86, 29.535],
    ["M9", 112.86, 32.868],
    ["M9", 156.06, 26.202],
    ["M9", 156.06, 29.535],
    ["M9", 156.06, 32.868],
    ["M9", 150.66, 26.202],
    ["M9", 150.66, 29.535],
    ["M9", 150.66, 32.868],
    ["M9", 199.26, 26.202],
    ["M9", 199.26, 29.535],
    ["M9", 199.26, 32.868],
    ["M9", 193.86, 26.202],
    ["M9", 193.86, 29.535],
    ["M9", 193.86, 32.868],
    ["M9", 237.06, 26.202],
    ["M9", 237.06, 29.535],
    ["M9", 237.06, 32.868],
    ["M9", 231.66, 26.202],
    ["M9", 231.66, 29.535],
    ["M9", 231.66, 32.868],
    ["M9", 274.86, 26.202],
    ["M9", 274.86, 29.535],
    ["M9", 274.86, 32.868],
    ["M9", 15.66, 46.202],
    ["M9", 15.66, 49.535],
    ["M9", 15.66, 52.868],
    ["M9", 10.26, 46.202],
    ["M9", 10.26, 49.535],
    ["M9", 10.26, 52.868],
    ["M9", 58.86, 46.202],
    ["M9", 58.86, 49.535],
    ["M9", 58.86, 52.868],
    ["M9", 53.46, 46.202],
    ["M9", 53.46, 49.535],
    ["M9", 53.46, 52.868],
    ["M9", 96.66, 46.202],
    ["M9", 96.66, 49.535],
    ["M9", 96.66, 52.868],
    ["M9", 91.26, 46.202],
    ["M9", 91.26, 49.535],
    ["M9", 91.26, 52.868],
    ["M9", 139.86, 46.202],
    ["M9", 139.86, 49.535],
    ["M9", 139.86, 52.868],
    ["M9", 134.46, 46.202],
    ["M9", 134.46, 49.535],
    ["M9", 134.46, 52.868],
    ["M9", 177.66, 46.202],
    ["M9", 177.66, 49.535],
    ["M9", 177.66, 52.868],
    ["M9", 172.26, 46.202],
    ["M9", 172.26, 49.535],
    ["M9", 172.26, 52.868],
    ["M9", 215.46, 46.202],
    ["M9", 215.46, 49.535],
    ["M9", 215.46, 52.868],
    ["M9", 258.66, 46.202],
    ["M9", 258.66, 49.535],
    ["M9", 258.66, 52.868],
    ["M9", 253.26, 46.202],
    ["M9", 253.26, 49.535],
    ["M9", 253.26, 52.868],
    ["M9", 291.06, 46.202],
    ["M9", 291.06, 49.535],
    ["M9", 291.06, 52.868],
    ["M9", 37.26, 66.202],
    ["M9", 37.26, 69.535],
    ["M9", 37.26, 72.868],
    ["M9", 31.86, 66.202],
    ["M9", 31.86, 69.535],
    ["M9", 31.86, 72.868],
    ["M9", 75.06, 66.202],
    ["M9", 75.06, 69.535],
    ["M9", 75.06, 72.868],
    ["M9", 118.26, 66.202],
    ["M9", 118.26, 69.535],
    ["M9", 118.26, 72.868],
    ["M9", 112.86, 66.202],
    ["M9", 112.86, 69.535],
    ["M9", 112.86, 72.868],
    ["M9", 156.06, 66.202],
    ["M9", 156.06, 69.535],
    ["M9", 156.06, 72.868],
    ["M9", 150.66, 66.202],
    ["M9", 150.66, 69.535],
    ["M9", 150.66, 72.868],
    ["M9", 199.26, 66.202],
    ["M9", 199.26, 69.535],
    ["M9", 199.26, 72.868],
    ["M9", 193.86, 66.202],
    ["M9", 193.86, 69.535],
    ["M9", 193.86, 72.868],
    ["M9", 237.06, 66.202],
    ["M9", 237.06, 69.535],
    ["M9", 237.06, 72.868],
    ["M9", 231.66, 66.202],
    ["M9", 231.66, 69.535],
    ["M9", 231.66, 72.868],
    ["M9", 274.86, 66.202],
    ["M9", 274.86, 69.535],
    ["M9", 274.86, 72.868],
    ["M9", 15.66, 86.202],
    ["M9", 15.66, 89.535],
    ["M9", 15.66, 92.868],
    ["M9", 10.26, 86.202],
    ["M9", 10.26, 89.535],
    ["M9", 10.26, 92.868],
    ["M9", 58.86, 86.202],
    ["M9", 58.86, 89.535],
    ["M9", 58.86, 92.868],
    ["M9", 53.46, 86.202],
    ["M9", 53.46, 89.535],
    ["M9", 53.46, 92.868],
    ["M9", 96.66, 86.202],
    ["M9", 96.66, 89.535],
    ["M9", 96.66, 92.868],
    ["M9", 91.26, 86.202],
    ["M9", 91.26, 89.535],
    ["M9", 91.26, 92.868],
    ["M9", 139.86, 86.202],
    ["M9", 139.86, 89.535],
    ["M9", 139.86, 92.868],
    ["M9", 134.46, 86.202],
    ["M9", 134.46, 89.535],
    ["M9", 134.46, 92.868],
    ["M9", 177.66, 86.202],
    ["M9", 177.66, 89.535],
    ["M9", 177.66, 92.868],
    ["M9", 172.26, 86.202],
    ["M9", 172.26, 89.535],
    ["M9", 172.26, 92.868],
    ["M9", 215.46, 86.202],
    ["M9", 215.46, 89.535],
    ["M9", 215.46, 92.868],
    ["M9", 258.66, 86.202],
    ["M9", 258.66, 89.535],
    ["M9", 258.66, 92.868],
    ["M9", 253.26, 86.202],
    ["M9", 253.26, 89.535],
    ["M9", 253.26, 92.868],
    ["M9", 291.06, 86.202],
    ["M9", 291.06, 89.535],
    ["M9", 291.06, 92.868],
    ["M9", 37.26, 106.202],
    ["M9", 37.26, 109.535],
    ["M9", 37.26, 112.868],
    ["M9", 31.86, 106.202],
    ["M9", 31.86, 109.535],
    ["M9", 31.86, 112.868],
    ["M9", 75.06, 106.202],
    ["M9", 75.06, 109.535],
    ["M9", 75.06, 112.868],
    ["M9", 118.26, 106.202],
    ["M9", 118.26, 109.535],
    ["M9", 118.26, 112.868],
    ["M9", 112.86, 106.202],
    ["M9", 112.86, 109.535],
    ["M9", 112.86, 112.868],
    ["M9", 156.06, 106.202],
    ["M9", 156.06, 109.535],
    ["M9", 156.06, 112.868],
    ["M9", 150.66, 106.202],
    ["M9", 150.66, 109.535],
    ["M9", 150.66, 112.868],
    ["M9", 199.26, 106.202],
    ["M9", 199.26, 109.535],
    ["M9", 199.26, 112.868],
    ["M9", 193.86, 106.202],
    ["M9", 193.86, 109.535],
    ["M9", 193.86, 112.868],
    ["M9", 237.06, 106.202],
    ["M9", 237.06, 109.535],
    ["M9", 237.06, 112.868],
    ["M9", 231.66, 106.202],
    ["M9", 231.66, 109.535],
    ["M9", 231.66, 112.868],
    ["M9", 274.86, 106.202],
    ["M9", 274.86, 109.535],
    ["M9", 274.86, 112.868],
]
