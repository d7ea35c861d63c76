include = "signoff/frangipani_pmu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/frangipani_pmu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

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

# Feed points of the SoC's supply bumps on the M9 straps, written by flow/power_sources.py
[power]
sources.VDD = [
    ["M9", 45.36, 2.547],
    ["M9", 45.36, 5.88],
    ["M9", 45.36, 9.213],
    ["M9", 39.96, 2.547],
    ["M9", 39.96, 5.88],
    ["M9", 39.96, 9.213],
    ["M9", 83.16, 2.547],
    ["M9", 83.16, 5.88],
    ["M9", 83.16, 9.213],
    ["M9", 77.76, 2.547],
    ["M9", 77.76, 5.88],
    ["M9", 77.76, 9.213],
    ["M9", 120.96, 2.547],
    ["M9", 120.96, 5.88],
    ["M9", 120.96, 9.213],
    ["M9", 164.16, 2.547],
    ["M9", 164.16, 5.88],
    ["M9", 164.16, 9.213],
    ["M9", 158.76, 2.547],
    ["M9", 158.76, 5.88],
    ["M9", 158.76, 9.213],
    ["M9", 201.96, 2.547],
    ["M9", 201.96, 5.88],
    ["M9", 201.96, 9.213],
    ["M9", 196.56, 2.547],
    ["M9", 196.56, 5.88],
    ["M9", 196.56, 9.213],
    ["M9", 245.16, 2.547],
    ["M9", 245.16, 5.88],
    ["M9", 245.16, 9.213],
    ["M9", 239.76, 2.547],
    ["M9", 239.76, 5.88],
    ["M9", 239.76, 9.213],
    ["M9", 282.96, 2.547],
    ["M9", 282.96, 5.88],
    ["M9", 282.96, 9.213],
    ["M9", 277.56, 2.547],
    ["M9", 277.56, 5.88],
    ["M9", 277.56, 9.213],
    ["M9", 23.76, 22.547],
    ["M9", 23.76, 25.88],
    ["M9", 23.76, 29.213],
    ["M9", 18.36, 22.547],
    ["M9", 18.36, 25.88],
    ["M9", 18.36, 29.213],
    ["M9", 61.56, 22.547],
    ["M9", 61.56, 25.88],
    ["M9", 61.56, 29.213],
    ["M9", 56.16, 22.547],
    ["M9", 56.16, 25.88],
    ["M9", 56.16, 29.213],
    ["M9", 104.76, 22.547],
    ["M9", 104.76, 25.88],
    ["M9", 104.76, 29.213],
    ["M9", 99.36, 22.547],
    ["M9", 99.36, 25.88],
    ["M9", 99.36, 29.213],
    ["M9", 142.56, 22.547],
    ["M9", 142.56, 25.88],
    ["M9", 142.56, 29.213],
    ["M9", 137.16, 22.547],
    ["M9", 137.16, 25.88],
    ["M9", 137.16, 29.213],
    ["M9", 185.76, 22.547],
    ["M9", 185.76, 25.88],
    ["M9", 185.76, 29.213],
    ["M9", 180.36, 22.547],
    ["M9", 180.36, 25.88],
    ["M9", 180.36, 29.213],
    ["M9", 223.56, 22.547],
    ["M9", 223.56, 25.88],
    ["M9", 223.56, 29.213],
    ["M9", 218.16, 22.547],
    ["M9", 218.16, 25.88],
    ["M9", 218.16, 29.213],
    ["M9", 261.36, 22.547],
    ["M9", 261.36, 25.88],
    ["M9", 261.36, 29.213],
    ["M9", 304.56, 22.547],
    ["M9", 304.56, 25.88],
    ["M9", 304.56, 29.213],
    ["M9", 299.16, 22.547],
    ["M9", 299.16, 25.88],
    ["M9", 299.16, 29.213],
    ["M9", 45.36, 42.547],
    ["M9", 45.36, 45.88],
    ["M9", 45.36, 49.213],
    ["M9", 39.96, 42.547],
    ["M9", 39.96, 45.88],
    ["M9", 39.96, 49.213],
    ["M9", 83.16, 42.547],
    ["M9", 83.16, 45.88],
    ["M9", 83.16, 49.213],
    ["M9", 77.76, 42.547],
    ["M9", 77.76, 45.88],
    ["M9", 77.76, 49.213],
    ["M9", 120.96, 42.547],
    ["M9", 120.96, 45.88],
    ["M9", 120.96, 49.213],
    ["M9", 164.16, 42.547],
    ["M9", 164.16, 45.88],
    ["M9", 164.16, 49.213],
    ["M9", 158.76, 42.547],
    ["M9", 158.76, 45.88],
    ["M9", 158.76, 49.213],
    ["M9", 201.96, 42.547],
    ["M9", 201.96, 45.88],
    ["M9", 201.96, 49.213],
    ["M9", 196.56, 42.547],
    ["M9", 196.56, 45.88],
    ["M9", 196.56, 49.213],
    ["M9", 245.16, 42.547],
    ["M9", 245.16, 45.88],
    ["M9", 245.16, 49.213],
    ["M9", 239.76, 42.547],
    ["M9", 239.76, 45.88],
    ["M9", 239.76, 49.213],
    ["M9", 282.96, 42.547],
    ["M9", 282.96, 45.88],
    ["M9", 282.96, 49.213],
    ["M9", 277.56, 42.547],
    ["M9", 277.56, 45.88],
    ["M9", 277.56, 49.213],
    ["M9", 23.76, 62.547],
    ["M9", 23.76, 65.88],
    ["M9", 23.76, 69.213],
    ["M9", 18.36, 62.547],
    ["M9", 18.36, 65.88],
    ["M9", 18.36, 69.213],
    ["M9", 61.56, 62.547],
    ["M9", 61.56, 65.88],
    ["M9", 61.56, 69.213],
    ["M9", 56.16, 62.547],
    ["M9", 56.16, 65.88],
    ["M9", 56.16, 69.213],
    ["M9", 104.76, 62.547],
    ["M9", 104.76, 65.88],
    ["M9", 104.76, 69.213],
    ["M9", 99.36, 62.547],
    ["M9", 99.36, 65.88],
    ["M9", 99.36, 69.213],
    ["M9", 142.56, 62.547],
    ["M9", 142.56, 65.88],
    ["M9", 142.56, 69.213],
    ["M9", 137.16, 62.547],
    ["M9", 137.16, 65.88],
    ["M9", 137.16, 69.213],
    ["M9", 185.76, 62.547],
    ["M9", 185.76, 65.88],
    ["M9", 185.76, 69.213],
    ["M9", 180.36, 62.547],
    ["M9", 180.36, 65.88],
    ["M9", 180.36, 69.213],
    ["M9", 223.56, 62.547],
    ["M9", 223.56, 65.88],
    ["M9", 223.56, 69.213],
    ["M9", 218.16, 62.547],
    ["M9", 218.16, 65.88],
    ["M9", 218.16, 69.213],
    ["M9", 261.36, 62.547],
    ["M9", 261.36, 65.88],
    ["M9", 261.36, 69.213],
    ["M9", 304.56, 62.547],
    ["M9", 304.56, 65.88],
    ["M9", 304.56, 69.213],
    ["M9", 299.16, 62.547],
    ["M9", 299.16, 65.88],
    ["M9", 299.16, 69.213],
    ["M9", 45.36, 82.547],
    ["M9", 45.36, 85.88],
    ["M9", 45.36, 89.213],
    ["M9", 39.96, 82.547],
    ["M9", 39.96, 85.88],
    ["M9", 39.96, 89.213],
    ["M9", 83.16, 82.547],
    ["M9", 83.16, 85.88],
    ["M9", 83.16, 89.213],
    ["M9", 77.76, 82.547],
    ["M9", 77.76, 85.88],
    ["M9", 77.76, 89.213],
    ["M9", 120.96, 82.547],
    ["M9", 120.96, 85.88],
    ["M9", 120.96, 89.213],
    ["M9", 164.16, 82.547],
    ["M9", 164.16, 85.88],
    ["M9", 164.16, 89.213],
    ["M9", 158.76, 82.547],
    ["M9", 158.76, 85.88],
    ["M9", 158.76, 89.213],
    ["M9", 201.96, 82.547],
    ["M9", 201.96, 85.88],
    ["M9", 201.96, 89.213],
    ["M9", 196.56, 82.547],
    ["M9", 196.56, 85.88],
    ["M9", 196.56, 89.213],
    ["M9", 245.16, 82.547],
    ["M9", 245.16, 85.88],
    ["M9", 245.16, 89.213],
    ["M9", 239.76, 82.547],
    ["M9", 239.76, 85.88],
    ["M9", 239.76, 89.213],
    ["M9", 282.96, 82.547],
    ["M9", 282.96, 85.88],
    ["M9", 282.96, 89.213],
    ["M9", 277.56, 82.547],
    ["M9", 277.56, 85.88],
    ["M9", 277.56, 89.213],
    ["M9", 23.76, 102.547],
    ["M9", 23.76, 105.88],
    ["M9", 23.76, 109.213],
    ["M9", 18.36, 102.547],
    ["M9", 18.36, 105.88],
    ["M9", 18.36, 109.213],
    ["M9", 61.56, 102.547],
    ["M9", 61.56, 105.88],
    ["M9", 61.56, 109.213],
    ["M9", 56.16, 102.547],
    ["M9", 56.16, 105.88],
    ["M9", 56.16, 109.213],
    ["M9", 104.76, 102.547],
    ["M9", 104.76, 105.88],
    ["M9", 104.76, 109.213],
    ["M9", 99.36, 102.547],
    ["M9", 99.36, 105.88],
    ["M9", 99.36, 109.213],
    ["M9", 142.56, 102.547],
    ["M9", 142.56, 105.88],
    ["M9", 142.56, 109.213],
    ["M9", 137.16, 102.547],
    ["M9", 137.16, 105.88],
    ["M9", 137.16, 109.213],
    ["M9", 185.76, 102.547],
    ["M9", 185.76, 105.88],
    ["M9", 185.76, 109.213],
    ["M9", 180.36, 102.547],
    ["M9", 180.36, 105.88],
    ["M9", 180.36, 109.213],
    ["M9", 223.56, 102.547],
    ["M9", 223.56, 105.88],
    ["M9", 223.56, 109.213],
    ["M9", 218.16, 102.547],
    ["M9", 218.16, 105.88],
    ["M9", 218.16, 109.213],
    ["M9", 261.36, 102.547],
    ["M9", 261.36, 105.88],
    ["M9", 261.36, 109.213],
    ["M9", 304.56, 102.547],
    ["M9", 304.56, 105.88],
    ["M9", 304.56, 109.213],
    ["M9", 299.16, 102.547],
    ["M9", 299.16, 105.88],
    ["M9", 299.16, 109.213],
    ["M9", 45.36, 122.547],
    ["M9", 45.36, 125.88],
    ["M9", 45.36, 129.213],
    ["M9", 39.96, 122.547],
    ["M9", 39.96, 125.88],
    ["M9", 39.96, 129.213],
    ["M9", 83.16, 122.547],
    ["M9", 83.16, 125.88],
    ["M9", 83.16, 129.213],
    ["M9", 77.76, 122.547],
    ["M9", 77.76, 125.88],
    ["M9", 77.76, 129.213],
    ["M9", 120.96, 122.547],
    ["M9", 120.96, 125.88],
    ["M9", 120.96, 129.213],
    ["M9", 164.16, 122.547],
    ["M9", 164.16, 125.88],
    ["M9", 164.16, 129.213],
    ["M9", 158.76, 122.547],
    ["M9", 158.76, 125.88],
    ["M9", 158.76, 129.213],
    ["M9", 201.96, 122.547],
    ["M9", 201.96, 125.88],
    ["M9", 201.96, 129.213],
    ["M9", 196.56, 122.547],
    ["M9", 196.56, 125.88],
    ["M9", 196.56, 129.213],
    ["M9", 245.16, 122.547],
    ["M9", 245.16, 125.88],
    ["M9", 245.16, 129.213],
    ["M9", 239.76, 122.547],
    ["M9", 239.76, 125.88],
    ["M9", 239.76, 129.213],
    ["M9", 282.96, 122.547],
    ["M9", 282.96, 125.88],
    ["M9", 282.96, 129.213],
    ["M9", 277.56, 122.547],
    ["M9", 277.56, 125.88],
    ["M9", 277.56, 129.213],
]
sources.VSS = [
    ["M9", 21.06, 2.547],
    ["M9", 21.06, 5.88],
    ["M9", 21.06, 9.213],
    ["M9", 64.26, 2.547],
    ["M9", 64.26, 5.88],
    ["M9", 64.26, 9.213],
    ["M9", 58.86, 2.547],
    ["M9", 58.86, 5.88],
    ["M9", 58.86, 9.213],
    ["M9", 102.06, 2.547],
    ["M9", 102.06, 5.88],
    ["M9", 102.06, 9.213],
    ["M9", 96.66, 2.547],
    ["M9", 96.66, 5.88],
    ["M9", 96.66, 9.213],
    ["M9", 145.26, 2.547],
    ["M9", 145.26, 5.88],
    ["M9", 145.26, 9.213],
    ["M9", 139.86, 2.547],
    ["M9", 139.86, 5.88],
    ["M9", 139.86, 9.213],
    ["M9", 183.06, 2.547],
    ["M9", 183.06, 5.88],
    ["M9", 183.06, 9.213],
    ["M9", 177.66, 2.547],
    ["M9", 177.66, 5.88],
    ["M9", 177.66, 9.213],
    ["M9", 220.86, 2.547],
    ["M9", 220.86, 5.88],
    ["M9", 220.86, 9.213],
    ["M9", 264.06, 2.547],
    ["M9", 264.06, 5.88],
    ["M9", 264.06, 9.213],
    ["M9", 258.66, 2.547],
    ["M9", 258.66, 5.88],
    ["M9", 258.66, 9.213],
    ["M9", 301.86, 2.547],
    ["M9", 301.86, 5.88],
    ["M9", 301.86, 9.213],
    ["M9", 296.46, 2.547],
    ["M9", 296.46, 5.88],
    ["M9", 296.46, 9.213],
    ["M9", 4.86, 22.547],
    ["M9", 4.86, 25.88],
    ["M9", 4.86, 29.213],
    ["M9", 42.66, 22.547],
    ["M9", 42.66, 25.88],
    ["M9", 42.66, 29.213],
    ["M9", 37.26, 22.547],
    ["M9", 37.26, 25.88],
    ["M9", 37.26, 29.213],
    ["M9", 85.86, 22.547],
    ["M9", 85.86, 25.88],
    ["M9", 85.86, 29.213],
    ["M9", 80.46, 22.547],
    ["M9", 80.46, 25.88],
    ["M9", 80.46, 29.213],
    ["M9", 123.66, 22.547],
    ["M9", 123.66, 25.88],
    ["M9", 123.66, 29.213],
    ["M9", 118.26, 22.547],
    ["M9", 118.26, 25.88],
    ["M9", 118.26, 29.213],
    ["M9", 161.46, 22.547],
    ["M9", 161.46, 25.88],
    ["M9", 161.46, 29.213],
    ["M9", 204.66, 22.547],
    ["M9", 204.66, 25.88],
    ["M9", 204.66, 29.213],
    ["M9", 199.26, 22.547],
    ["M9", 199.26, 25.88],
    ["M9", 199.26, 29.213],
    ["M9", 242.46, 22.547],
    ["M9", 242.46, 25.88],
    ["M9", 242.46, 29.213],
    ["M9", 237.06, 22.547],
    ["M9", 237.06, 25.88],
    ["M9", 237.06, 29.213],
    ["M9", 285.66, 22.547],
    ["M9", 285.66, 25.88],
    ["M9", 285.66, 29.213],
    ["M9", 280.26, 22.547],
    ["M9", 280.26, 25.88],
    ["M9", 280.26, 29.213],
    ["M9", 318.06, 22.547],
    ["M9", 318.06, 25.88],
    ["M9", 318.06, 29.213],
    ["M9", 21.06, 42.547],
    ["M9", 21.06, 45.88],
    ["M9", 21.06, 49.213],
    ["M9", 64.26, 42.547],
    ["M9", 64.26, 45.88],
    ["M9", 64.26, 49.213],
    ["M9", 58.86, 42.547],
    ["M9", 58.86, 45.88],
    ["M9", 58.86, 49.213],
    ["M9", 102.06, 42.547],
    ["M9", 102.06, 45.88],
    ["M9", 102.06, 49.213],
    ["M9", 96.66, 42.547],
    ["M9", 96.66, 45.88],
    ["M9", 96.66, 49.213],
    ["M9", 145.26, 42.547],
    ["M9", 145.26, 45.88],
    ["M9", 145.26, 49.213],
    ["M9", 139.86, 42.547],
    ["M9", 139.86, 45.88],
    ["M9", 139.86, 49.213],
    ["M9", 183.06, 42.547],
    ["M9", 183.06, 45.88],
    ["M9", 183.06, 49.213],
    ["M9", 177.66, 42.547],
    ["M9", 177.66, 45.88],
    ["M9", 177.66, 49.213],
    ["M9", 220.86, 42.547],
    ["M9", 220.86, 45.88],
    ["M9", 220.86, 49.213],
    ["M9", 264.06, 42.547],
    ["M9", 264.06, 45.88],
    ["M9", 264.06, 49.213],
    ["M9", 258.66, 42.547],
    ["M9", 258.66, 45.88],
    ["M9", 258.66, 49.213],
    ["M9", 301.86, 42.547],
    ["M9", 301.86, 45.88],
    ["M9", 301.86, 49.213],
    ["M9", 296.46, 42.547],
    ["M9", 296.46, 45.88],
    ["M9", 296.46, 49.213],
    ["M9", 4.86, 62.547],
    ["M9", 4.86, 65.88],
    ["M9", 4.86, 69.213],
    ["M9", 42.66, 62.547],
    ["M9", 42.66, 65.88],
    ["M9", 42.66, 69.213],
    ["M9", 37.26, 62.547],
    ["M9", 37.26, 65.88],
    ["M9", 37.26, 69.213],
    ["M9", 85.86, 62.547],
    ["M9", 85.86, 65.88],
    ["M9", 85.86, 69.213],
    ["M9", 80.46, 62.547],
    ["M9", 80.46, 65.88],
    ["M9", 80.46, 69.213],
    ["M9", 123.66, 62.547],
    ["M9", 123.66, 65.88],
    ["M9", 123.66, 69.213],
    ["M9", 118.26, 62.547],
    ["M9", 118.26, 65.88],
    ["M9", 118.26, 69.213],
    ["M9", 161.46, 62.547],
    ["M9", 161.46, 65.88],
    ["M9", 161.46, 69.213],
    ["M9", 204.66, 62.547],
    ["M9", 204.66, 65.88],
    ["M9", 204.66, 69.213],
    ["M9", 199.26, 62.547],
    ["M9", 199.26, 65.88],
    ["M9", 199.26, 69.213],
    ["M9", 242.46, 62.547],
    ["M9", 242.46, 65.88],
    ["M9", 242.46, 69.213],
    ["M9", 237.06, 62.547],
    ["M9", 237.06, 65.88],
    ["M9", 237.06, 69.213],
    ["M9", 285.66, 62.547],
    ["M9", 285.66, 65.88],
    ["M9", 285.66, 69.213],
    ["M9", 280.26, 62.547],
    ["M9", 280.26, 65.88],
    ["M9", 280.26, 69.213],
    ["M9", 318.06, 62.547],
    ["M9", 318.06, 65.88],
    ["M9", 318.06, 69.213],
    ["M9", 21.06, 82.547],
    ["M9", 21.06, 85.88],
    ["M9", 21.06, 89.213],
    ["M9", 64.26, 82.547],
    ["M9", 64.26, 85.88],
    ["M9", 64.26, 89.213],
    ["M9", 58.86, 82.547],
    ["M9", 58.86, 85.88],
    ["M9", 58.86, 89.213],
    ["M9", 102.06, 82.547],
    ["M9", 102.06, 85.88],
    ["M9", 102.06, 89.213],
    ["M9", 96.66, 82.547],
    ["M9", 96.66, 85.88],
    ["M9", 96.66, 89.213],
    ["M9", 145.26, 82.547],
    ["M9", 145.26, 85.88],
    ["M9", 145.26, 89.213],
    ["M9", 139.86, 82.547],
    ["M9", 139.86, 85.88],
    ["M9", 139.86, 89.213],
    ["M9", 183.06, 82.547],
    ["M9", 183.06, 85.88],
    ["M9", 183.06, 89.213],
    ["M9", 177.66, 82.547],
    ["M9", 177.66, 85.88],
    ["M9", 177.66, 89.213],
    ["M9", 220.86, 82.547],
    ["M9", 220.86, 85.88],
    ["M9", 220.86, 89.213],
    ["M9", 264.06, 82.547],
    ["M9", 264.06, 85.88],
    ["M9", 264.06, 89.213],
    ["M9", 258.66, 82.547],
    ["M9", 258.66, 85.88],
    ["M9", 258.66, 89.213],
    ["M9", 301.86, 82.547],
    ["M9", 301.86, 85.88],
    ["M9", 301.86, 89.213],
    ["M9", 296.46, 82.547],
    ["M9", 296.46, 85.88],
    ["M9", 296.46, 89.213],
    ["M9", 4.86, 102.547],
    ["M9", 4.86, 105.88],
    ["M9", 4.86, 109.213],
    ["M9", 42.66, 102.547],
    ["M9", 42.66, 105.88],
    ["M9", 42.66, 109.213],
    ["M9", 37.26, 102.547],
    ["M9", 37.26, 105.88],
    ["M9", 37.26, 109.213],
    ["M9", 85.86, 102.547],
    ["M9", 85.86, 105.88],
    ["M9", 85.86, 109.213],
    ["M9", 80.46, 102.547],
    ["M9", 80.46, 105.88],
    ["M9", 80.46, 109.213],
    ["M9", 123.66, 102.547],
    ["M9", 123.66, 105.88],
    ["M9", 123.66, 109.213],
    ["M9", 118.26, 102.547],
    ["M9", 118.26, 105.88],
    ["M9", 118.26, 109.213],
    ["M9", 161.46, 102.547],
    ["M9", 161.46, 105.88],
    ["M9", 161.46, 109.213],
    ["M9", 204.66, 102.547],
    ["M9", 204.66, 105.88],
    ["M9", 204.66, 109.213],
    ["M9", 199.26, 102.547],
    ["M9", 199.26, 105.88],
    ["M9", 199.26, 109.213],
    ["M9", 242.46, 102.547],
    ["M9", 242.46, 105.88],
    ["M9", 242.46, 109.213],
    ["M9", 237.06, 102.547],
    ["M9", 237.06, 105.88],
    ["M9", 237.06, 109.213],
    ["M9", 285.66, 102.547],
    ["M9", 285.66, 105.88],
    ["M9", 285.66, 109.213],
    ["M9", 280.26, 102.547],
    ["M9", 280.26, 105.88],
    ["M9", 280.26, 109.213],
    ["M9", 318.06, 102.547],
    ["M9", 318.06, 105.88],
    ["M9", 318.06, 109.213],
    ["M9", 21.06, 122.547],
    ["M9", 21.06, 125.88],
    ["M9", 21.06, 129.213],
    ["M9", 64.26, 122.547],
    ["M9", 64.26, 125.88],
    ["M9", 64.26, 129.213],
    ["M9", 58.86, 122.547],
    ["M9", 58.86, 125.88],
    ["M9", 58.86, 129.213],
    ["M9", 102.06, 122.547],
    ["M9", 102.06, 125.88],
    ["M9", 102.06, 129.213],
    ["M9", 96.66, 122.547],
    ["M9", 96.66, 125.88],
    ["M9", 96.66, 129.213],
    ["M9", 145.26, 122.547],
    ["M9", 145.26, 125.88],
    ["M9", 145.26, 129.213],
    ["M9", 139.86, 122.547],
    ["M9", 139.86, 125.88],
    ["M9", 139.86, 129.213],
    ["M9", 183.06, 122.547],
    ["M9", 183.06, 125.88],
    ["M9", 183.06, 129.213],
    ["M9", 177.66, 122.547],
    ["M9", 177.66, 125.88],
    ["M9", 177.66, 129.213],
    ["M9", 220.86, 122.547],
    ["M9", 220.86, 125.88],
    ["M9", 220.86, 129.213],
    ["M9", 264.06, 122.547],
    ["M9", 264.06, 125.88],
    ["M9", 264.06, 129.213],
    ["M9", 258.66, 122.547],
    ["M9", 258.66, 125.88],
    ["M9", 258.66, 129.213],
    ["M9", 301.86, 122.547],
    ["M9", 301.86, 125.88],
    ["M9", 301.86, 129.213],
    ["M9", 296.46, 122.547],
    ["M9", 296.46, 125.88],
    ["M9", 296.46, 129.213],
]
