# The critical-first ECO revision of the derivative with 32-bit counter memories
include = "signoff/frangipani_pmu_sram32_eco.limits.toml"
design = "sram32/design_eco.json"

# The build folder; another one is given with -D build=FOLDER
[vars]
build = "build/sram32"

# The ECO revision: the routed base with the critical-first patch, and the ECO RTL
# synthesized whole as the reference of equiv
[files]
synth = "$build/eco/synth/frangipani_pmu.v"
def = "$build/eco/layout/7_grid.def"
gds = "$build/eco/layout/7_grid.gds"

# Against the derivative's routed base, on which the patch was made
# The patch only adds cells: no cell of the base moves and the clock tree gains nothing but
# the new flops on the pointer's own leaf.
[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_event_queue.critical_pointer[0]$_DFFE_PP_", "u_event_queue.critical_pointer[1]$_DFFE_PP_",
          "u_event_queue.critical_pointer[2]$_DFFE_PP_", "u_event_queue.critical_pointer[3]$_DFFE_PP_"]
reason = "the four flops of critical_pointer are new sinks of the leaf that clocks pointer"

# Cells added and moved by the ECO, at most 300 together
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# Flops added by the ECO, at most six: the base revision has 12,002 registers (the same netlist as the 850 MHz base)
[[goal]]
figure = "eco_registers_added"
value = "registers - 12002"
max = 6

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# bump columns at 15.066 um from the die's west edge, modulo 20 um (each of the 36 macros has 3 or more feed points of each net on the straps that reach it directly or through M8)
[power]
sources.VDD = [
    ["M9", 39.96, 2.547],
    ["M9", 39.96, 5.88],
    ["M9", 39.96, 9.213],
    ["M9", 34.56, 2.547],
    ["M9", 34.56, 5.88],
    ["M9", 34.56, 9.213],
    ["M9", 77.76, 2.547],
    ["M9", 77.76, 5.88],
    ["M9", 77.76, 9.213],
    ["M9", 72.36, 2.547],
    ["M9", 72.36, 5.88],
    ["M9", 72.36, 9.213],
    ["M9", 115.56, 2.547],
    ["M9", 115.56, 5.88],
    ["M9", 115.56, 9.213],
    ["M9", 110.16, 2.547],
    ["M9", 110.16, 5.88],
    ["M9", 110.16, 9.213],
    ["M9", 158.76, 2.547],
    ["M9", 158.76, 5.88],
    ["M9", 158.76, 9.213],
    ["M9", 153.36, 2.547],
    ["M9", 153.36, 5.88],
    ["M9", 153.36, 9.213],
    ["M9", 196.56, 2.547],
    ["M9", 196.56, 5.88],
    ["M9", 196.56, 9.213],
    ["M9", 191.16, 2.547],
    ["M9", 191.16, 5.88],
    ["M9", 191.16, 9.213],
    ["M9", 239.76, 2.547],
    ["M9", 239.76, 5.88],
    ["M9", 239.76, 9.213],
    ["M9", 234.36, 2.547],
    ["M9", 234.36, 5.88],
    ["M9", 234.36, 9.213],
    ["M9", 277.56, 2.547],
    ["M9", 277.56, 5.88],
    ["M9", 277.56, 9.213],
    ["M9", 272.16, 2.547],
    ["M9", 272.16, 5.88],
    ["M9", 272.16, 9.213],
    ["M9", 319.876, 45.51],
    ["M9", 319.876, 45.51],
    ["M9", 319.876, 45.51],
    ["M9", 315.36, 2.547],
    ["M9", 315.36, 5.88],
    ["M9", 315.36, 9.213],
    ["M9", 18.36, 22.547],
    ["M9", 18.36, 25.88],
    ["M9", 18.36, 29.213],
    ["M9", 12.96, 22.547],
    ["M9", 12.96, 25.88],
    ["M9", 12.96, 29.213],
    ["M9", 56.16, 22.547],
    ["M9", 56.16, 25.88],
    ["M9", 56.16, 29.213],
    ["M9", 50.76, 22.547],
    ["M9", 50.76, 25.88],
    ["M9", 50.76, 29.213],
    ["M9", 99.36, 22.547],
    ["M9", 99.36, 25.88],
    ["M9", 99.36, 29.213],
    ["M9", 93.96, 22.547],
    ["M9", 93.96, 25.88],
    ["M9", 93.96, 29.213],
    ["M9", 137.16, 22.547],
    ["M9", 137.16, 25.88],
    ["M9", 137.16, 29.213],
    ["M9", 131.76, 22.547],
    ["M9", 131.76, 25.88],
    ["M9", 131.76, 29.213],
    ["M9", 174.96, 22.547],
    ["M9", 174.96, 25.88],
    ["M9", 174.96, 29.213],
    ["M9", 218.16, 22.547],
    ["M9", 218.16, 25.88],
    ["M9", 218.16, 29.213],
    ["M9", 212.76, 22.547],
    ["M9", 212.76, 25.88],
    ["M9", 212.76, 29.213],
    ["M9", 255.96, 22.547],
    ["M9", 255.96, 25.88],
    ["M9", 255.96, 29.213],
    ["M9", 250.56, 22.547],
    ["M9", 250.56, 25.88],
    ["M9", 250.56, 29.213],
    ["M9", 299.16, 22.547],
    ["M9", 299.16, 25.88],
    ["M9", 299.16, 29.213],
    ["M9", 293.76, 22.547],
    ["M9", 293.76, 25.88],
    ["M9", 293.76, 29.213],
    ["M9", 39.96, 42.547],
    ["M9", 39.96, 45.88],
    ["M9", 39.96, 49.213],
    ["M9", 34.56, 42.547],
    ["M9", 34.56, 45.88],
    ["M9", 34.56, 49.213],
    ["M9", 77.76, 42.547],
    ["M9", 77.76, 45.88],
    ["M9", 77.76, 49.213],
    ["M9", 72.36, 42.547],
    ["M9", 72.36, 45.88],
    ["M9", 72.36, 49.213],
    ["M9", 115.56, 42.547],
    ["M9", 115.56, 45.88],
    ["M9", 115.56, 49.213],
    ["M9", 110.16, 42.547],
    ["M9", 110.16, 45.88],
    ["M9", 110.16, 49.213],
    ["M9", 158.76, 42.547],
    ["M9", 158.76, 45.88],
    ["M9", 158.76, 49.213],
    ["M9", 153.36, 42.547],
    ["M9", 153.36, 45.88],
    ["M9", 153.36, 49.213],
    ["M9", 196.56, 42.547],
    ["M9", 196.56, 45.88],
    ["M9", 196.56, 49.213],
    ["M9", 191.16, 42.547],
    ["M9", 191.16, 45.88],
    ["M9", 191.16, 49.213],
    ["M9", 239.76, 42.547],
    ["M9", 239.76, 45.88],
    ["M9", 239.76, 49.213],
    ["M9", 234.36, 42.547],
    ["M9", 234.36, 45.88],
    ["M9", 234.36, 49.213],
    ["M9", 277.56, 42.547],
    ["M9", 277.56, 45.88],
    ["M9", 277.56, 49.213],
    ["M9", 272.16, 42.547],
    ["M9", 272.16, 45.88],
    ["M9", 272.16, 49.213],
    ["M9", 319.876, 45.51],
    ["M9", 319.876, 45.88],
    ["M9", 319.876, 49.213],
    ["M9", 315.36, 42.547],
    ["M9", 315.36, 45.88],
    ["M9", 315.36, 49.213],
    ["M9", 18.36, 62.547],
    ["M9", 18.36, 65.88],
    ["M9", 18.36, 69.213],
    ["M9", 12.96, 62.547],
    ["M9", 12.96, 65.88],
    ["M9", 12.96, 69.213],
    ["M9", 56.16, 62.547],
    ["M9", 56.16, 65.88],
    ["M9", 56.16, 69.213],
    ["M9", 50.76, 62.547],
    ["M9", 50.76, 65.88],
    ["M9", 50.76, 69.213],
    ["M9", 99.36, 62.547],
    ["M9", 99.36, 65.88],
    ["M9", 99.36, 69.213],
    ["M9", 93.96, 62.547],
    ["M9", 93.96, 65.88],
    ["M9", 93.96, 69.213],
    ["M9", 137.16, 62.547],
    ["M9", 137.16, 65.88],
    ["M9", 137.16, 69.213],
    ["M9", 131.76, 62.547],
    ["M9", 131.76, 65.88],
    ["M9", 131.76, 69.213],
    ["M9", 174.96, 62.547],
    ["M9", 174.96, 65.88],
    ["M9", 174.96, 69.213],
    ["M9", 218.16, 62.547],
    ["M9", 218.16, 65.88],
    ["M9", 218.16, 69.213],
    ["M9", 212.76, 62.547],
    ["M9", 212.76, 65.88],
    ["M9", 212.76, 69.213],
    ["M9", 255.96, 62.547],
    ["M9", 255.96, 65.88],
    ["M9", 255.96, 69.213],
    ["M9", 250.56, 62.547],
    ["M9", 250.56, 65.88],
    ["M9", 250.56, 69.213],
    ["M9", 299.16, 62.547],
    ["M9", 299.16, 65.88],
    ["M9", 299.16, 69.213],
    ["M9", 293.76, 62.547],
    ["M9", 293.76, 65.88],
    ["M9", 293.76, 69.213],
    ["M9", 39.96, 82.547],
    ["M9", 39.96, 85.88],
    ["M9", 39.96, 89.213],
    ["M9", 34.56, 82.547],
    ["M9", 34.56, 85.88],
    ["M9", 34.56, 89.213],
    ["M9", 77.76, 82.547],
    ["M9", 77.76, 85.88],
    ["M9", 77.76, 89.213],
    ["M9", 72.36, 82.547],
    ["M9", 72.36, 85.88],
    ["M9", 72.36, 89.213],
    ["M9", 115.56, 82.547],
    ["M9", 115.56, 85.88],
    ["M9", 115.56, 89.213],
    ["M9", 110.16, 82.547],
    ["M9", 110.16, 85.88],
    ["M9", 110.16, 89.213],
    ["M9", 158.76, 82.547],
    ["M9", 158.76, 85.88],
    ["M9", 158.76, 89.213],
    ["M9", 153.36, 82.547],
    ["M9", 153.36, 85.88],
    ["M9", 153.36, 89.213],
    ["M9", 196.56, 82.547],
    ["M9", 196.56, 85.88],
    ["M9", 196.56, 89.213],
    ["M9", 191.16, 82.547],
    ["M9", 191.16, 85.88],
    ["M9", 191.16, 89.213],
    ["M9", 239.76, 82.547],
    ["M9", 239.76, 85.88],
    ["M9", 239.76, 89.213],
    ["M9", 234.36, 82.547],
    ["M9", 234.36, 85.88],
    ["M9", 234.36, 89.213],
    ["M9", 277.56, 82.547],
    ["M9", 277.56, 85.88],
    ["M9", 277.56, 89.213],
    ["M9", 272.16, 82.547],
    ["M9", 272.16, 85.88],
    ["M9", 272.16, 89.213],
    ["M9", 319.876, 82.547],
    ["M9", 319.876, 85.88],
    ["M9", 319.876, 89.213],
    ["M9", 315.36, 82.547],
    ["M9", 315.36, 85.88],
    ["M9", 315.36, 89.213],
    ["M9", 18.36, 102.547],
    ["M9", 18.36, 105.88],
    ["M9", 18.36, 109.213],
    ["M9", 12.96, 102.547],
    ["M9", 12.96, 105.88],
    ["M9", 12.96, 109.213],
    ["M9", 56.16, 102.547],
    ["M9", 56.16, 105.88],
    ["M9", 56.16, 109.213],
    ["M9", 50.76, 102.547],
    ["M9", 50.76, 105.88],
    ["M9", 50.76, 109.213],
    ["M9", 99.36, 102.547],
    ["M9", 99.36, 105.88],
    ["M9", 99.36, 109.213],
    ["M9", 93.96, 102.547],
    ["M9", 93.96, 105.88],
    ["M9", 93.96, 109.213],
    ["M9", 137.16, 102.547],
    ["M9", 137.16, 105.88],
    ["M9", 137.16, 109.213],
    ["M9", 131.76, 102.547],
    ["M9", 131.76, 105.88],
    ["M9", 131.76, 109.213],
    ["M9", 174.96, 102.547],
    ["M9", 174.96, 105.88],
    ["M9", 174.96, 109.213],
    ["M9", 218.16, 102.547],
    ["M9", 218.16, 105.88],
    ["M9", 218.16, 109.213],
    ["M9", 212.76, 102.547],
    ["M9", 212.76, 105.88],
    ["M9", 212.76, 109.213],
    ["M9", 255.96, 102.547],
    ["M9", 255.96, 105.88],
    ["M9", 255.96, 109.213],
    ["M9", 250.56, 102.547],
    ["M9", 250.56, 105.88],
    ["M9", 250.56, 109.213],
    ["M9", 299.16, 102.547],
    ["M9", 299.16, 105.88],
    ["M9", 299.16, 109.213],
    ["M9", 293.76, 102.547],
    ["M9", 293.76, 105.88],
    ["M9", 293.76, 109.213],
    ["M9", 39.96, 122.547],
    ["M9", 39.96, 125.88],
    ["M9", 39.96, 129.213],
    ["M9", 34.56, 122.547],
    ["M9", 34.56, 125.88],
    ["M9", 34.56, 129.213],
    ["M9", 77.76, 122.547],
    ["M9", 77.76, 125.88],
    ["M9", 77.76, 129.213],
    ["M9", 72.36, 122.547],
    ["M9", 72.36, 125.88],
    ["M9", 72.36, 129.213],
    ["M9", 115.56, 122.547],
    ["M9", 115.56, 125.88],
    ["M9", 115.56, 129.213],
    ["M9", 110.16, 122.547],
    ["M9", 110.16, 125.88],
    ["M9", 110.16, 129.213],
    ["M9", 158.76, 122.547],
    ["M9", 158.76, 125.88],
    ["M9", 158.76, 129.213],
    ["M9", 153.36, 122.547],
    ["M9", 153.36, 125.88],
    ["M9", 153.36, 129.213],
    ["M9", 196.56, 122.547],
    ["M9", 196.56, 125.88],
    ["M9", 196.56, 129.213],
    ["M9", 191.16, 122.547],
    ["M9", 191.16, 125.88],
    ["M9", 191.16, 129.213],
    ["M9", 239.76, 122.547],
    ["M9", 239.76, 125.88],
    ["M9", 239.76, 129.213],
    ["M9", 234.36, 122.547],
    ["M9", 234.36, 125.88],
    ["M9", 234.36, 129.213],
    ["M9", 277.56, 122.547],
    ["M9", 277.56, 125.88],
    ["M9", 277.56, 129.213],
    ["M9", 272.16, 122.547],
    ["M9", 272.16, 125.88],
    ["M9", 272.16, 129.213],
    ["M9", 319.876, 122.547],
    ["M9", 319.876, 125.88],
    ["M9", 319.876, 128.609],
    ["M9", 315.36, 122.547],
    ["M9", 315.36, 125.88],
    ["M9", 315.36, 129.213],
]
sources.VSS = [
    ["M9", 15.66, 2.547],
    ["M9", 15.66, 5.88],
    ["M9", 15.66, 9.213],
    ["M9", 10.26, 2.547],
    ["M9", 10.26, 5.88],
    ["M9", 10.26, 9.213],
    ["M9", 58.86, 2.547],
    ["M9", 58.86, 5.88],
    ["M9", 58.86, 9.213],
    ["M9", 53.46, 2.547],
    ["M9", 53.46, 5.88],
    ["M9", 53.46, 9.213],
    ["M9", 96.66, 2.547],
    ["M9", 96.66, 5.88],
    ["M9", 96.66, 9.213],
    ["M9", 91.26, 2.547],
    ["M9", 91.26, 5.88],
    ["M9", 91.26, 9.213],
    ["M9", 139.86, 2.547],
    ["M9", 139.86, 5.88],
    ["M9", 139.86, 9.213],
    ["M9", 134.46, 2.547],
    ["M9", 134.46, 5.88],
    ["M9", 134.46, 9.213],
    ["M9", 177.66, 2.547],
    ["M9", 177.66, 5.88],
    ["M9", 177.66, 9.213],
    ["M9", 172.26, 2.547],
    ["M9", 172.26, 5.88],
    ["M9", 172.26, 9.213],
    ["M9", 215.46, 2.547],
    ["M9", 215.46, 5.88],
    ["M9", 215.46, 9.213],
    ["M9", 258.66, 2.547],
    ["M9", 258.66, 5.88],
    ["M9", 258.66, 9.213],
    ["M9", 253.26, 2.547],
    ["M9", 253.26, 5.88],
    ["M9", 253.26, 9.213],
    ["M9", 296.46, 2.547],
    ["M9", 296.46, 5.88],
    ["M9", 296.46, 9.213],
    ["M9", 291.06, 2.547],
    ["M9", 291.06, 5.88],
    ["M9", 291.06, 9.213],
    ["M9", 37.26, 22.547],
    ["M9", 37.26, 25.88],
    ["M9", 37.26, 29.213],
    ["M9", 31.86, 22.547],
    ["M9", 31.86, 25.88],
    ["M9", 31.86, 29.213],
    ["M9", 75.06, 22.547],
    ["M9", 75.06, 25.88],
    ["M9", 75.06, 29.213],
    ["M9", 118.26, 22.547],
    ["M9", 118.26, 25.88],
    ["M9", 118.26, 29.213],
    ["M9", 112.86, 22.547],
    ["M9", 112.86, 25.88],
    ["M9", 112.86, 29.213],
    ["M9", 156.06, 22.547],
    ["M9", 156.06, 25.88],
    ["M9", 156.06, 29.213],
    ["M9", 150.66, 22.547],
    ["M9", 150.66, 25.88],
    ["M9", 150.66, 29.213],
    ["M9", 199.26, 22.547],
    ["M9", 199.26, 25.88],
    ["M9", 199.26, 29.213],
    ["M9", 193.86, 22.547],
    ["M9", 193.86, 25.88],
    ["M9", 193.86, 29.213],
    ["M9", 237.06, 22.547],
    ["M9", 237.06, 25.88],
    ["M9", 237.06, 29.213],
    ["M9", 231.66, 22.547],
    ["M9", 231.66, 25.88],
    ["M9", 231.66, 29.213],
    ["M9", 274.86, 22.547],
    ["M9", 274.86, 25.88],
    ["M9", 274.86, 29.213],
    ["M9", 318.06, 22.547],
    ["M9", 318.06, 25.88],
    ["M9", 318.06, 29.213],
    ["M9", 312.66, 22.547],
    ["M9", 312.66, 25.88],
    ["M9", 312.66, 29.213],
    ["M9", 15.66, 42.547],
    ["M9", 15.66, 45.88],
    ["M9", 15.66, 49.213],
    ["M9", 10.26, 42.547],
    ["M9", 10.26, 45.88],
    ["M9", 10.26, 49.213],
    ["M9", 58.86, 42.547],
    ["M9", 58.86, 45.88],
    ["M9", 58.86, 49.213],
    ["M9", 53.46, 42.547],
    ["M9", 53.46, 45.88],
    ["M9", 53.46, 49.213],
    ["M9", 96.66, 42.547],
    ["M9", 96.66, 45.88],
    ["M9", 96.66, 49.213],
    ["M9", 91.26, 42.547],
    ["M9", 91.26, 45.88],
    ["M9", 91.26, 49.213],
    ["M9", 139.86, 42.547],
    ["M9", 139.86, 45.88],
    ["M9", 139.86, 49.213],
    ["M9", 134.46, 42.547],
    ["M9", 134.46, 45.88],
    ["M9", 134.46, 49.213],
    ["M9", 177.66, 42.547],
    ["M9", 177.66, 45.88],
    ["M9", 177.66, 49.213],
    ["M9", 172.26, 42.547],
    ["M9", 172.26, 45.88],
    ["M9", 172.26, 49.213],
    ["M9", 215.46, 42.547],
    ["M9", 215.46, 45.88],
    ["M9", 215.46, 49.213],
    ["M9", 258.66, 42.547],
    ["M9", 258.66, 45.88],
    ["M9", 258.66, 49.213],
    ["M9", 253.26, 42.547],
    ["M9", 253.26, 45.88],
    ["M9", 253.26, 49.213],
    ["M9", 296.46, 42.547],
    ["M9", 296.46, 45.88],
    ["M9", 296.46, 49.213],
    ["M9", 291.06, 42.547],
    ["M9", 291.06, 45.88],
    ["M9", 291.06, 49.213],
    ["M9", 37.26, 62.547],
    ["M9", 37.26, 65.88],
    ["M9", 37.26, 69.213],
    ["M9", 31.86, 62.547],
    ["M9", 31.86, 65.88],
    ["M9", 31.86, 69.213],
    ["M9", 75.06, 62.547],
    ["M9", 75.06, 65.88],
    ["M9", 75.06, 69.213],
    ["M9", 118.26, 62.547],
    ["M9", 118.26, 65.88],
    ["M9", 118.26, 69.213],
    ["M9", 112.86, 62.547],
    ["M9", 112.86, 65.88],
    ["M9", 112.86, 69.213],
    ["M9", 156.06, 62.547],
    ["M9", 156.06, 65.88],
    ["M9", 156.06, 69.213],
    ["M9", 150.66, 62.547],
    ["M9", 150.66, 65.88],
    ["M9", 150.66, 69.213],
    ["M9", 199.26, 62.547],
    ["M9", 199.26, 65.88],
    ["M9", 199.26, 69.213],
    ["M9", 193.86, 62.547],
    ["M9", 193.86, 65.88],
    ["M9", 193.86, 69.213],
    ["M9", 237.06, 62.547],
    ["M9", 237.06, 65.88],
    ["M9", 237.06, 69.213],
    ["M9", 231.66, 62.547],
    ["M9", 231.66, 65.88],
    ["M9", 231.66, 69.213],
    ["M9", 274.86, 62.547],
    ["M9", 274.86, 65.88],
    ["M9", 274.86, 69.213],
    ["M9", 318.06, 62.547],
    ["M9", 318.06, 65.88],
    ["M9", 318.06, 69.213],
    ["M9", 312.66, 62.547],
    ["M9", 312.66, 65.88],
    ["M9", 312.66, 69.213],
    ["M9", 15.66, 82.547],
    ["M9", 15.66, 85.88],
    ["M9", 15.66, 89.213],
    ["M9", 10.26, 82.547],
    ["M9", 10.26, 85.88],
    ["M9", 10.26, 89.213],
    ["M9", 58.86, 82.547],
    ["M9", 58.86, 85.88],
    ["M9", 58.86, 89.213],
    ["M9", 53.46, 82.547],
    ["M9", 53.46, 85.88],
    ["M9", 53.46, 89.213],
    ["M9", 96.66, 82.547],
    ["M9", 96.66, 85.88],
    ["M9", 96.66, 89.213],
    ["M9", 91.26, 82.547],
    ["M9", 91.26, 85.88],
    ["M9", 91.26, 89.213],
    ["M9", 139.86, 82.547],
    ["M9", 139.86, 85.88],
    ["M9", 139.86, 89.213],
    ["M9", 134.46, 82.547],
    ["M9", 134.46, 85.88],
    ["M9", 134.46, 89.213],
    ["M9", 177.66, 82.547],
    ["M9", 177.66, 85.88],
    ["M9", 177.66, 89.213],
    ["M9", 172.26, 82.547],
    ["M9", 172.26, 85.88],
    ["M9", 172.26, 89.213],
    ["M9", 215.46, 82.547],
    ["M9", 215.46, 85.88],
    ["M9", 215.46, 89.213],
    ["M9", 258.66, 82.547],
    ["M9", 258.66, 85.88],
    ["M9", 258.66, 89.213],
    ["M9", 253.26, 82.547],
    ["M9", 253.26, 85.88],
    ["M9", 253.26, 89.213],
    ["M9", 296.46, 82.547],
    ["M9", 296.46, 85.88],
    ["M9", 296.46, 89.213],
    ["M9", 291.06, 82.547],
    ["M9", 291.06, 85.88],
    ["M9", 291.06, 89.213],
    ["M9", 37.26, 102.547],
    ["M9", 37.26, 105.88],
    ["M9", 37.26, 109.213],
    ["M9", 31.86, 102.547],
    ["M9", 31.86, 105.88],
    ["M9", 31.86, 109.213],
    ["M9", 75.06, 102.547],
    ["M9", 75.06, 105.88],
    ["M9", 75.06, 109.213],
    ["M9", 118.26, 102.547],
    ["M9", 118.26, 105.88],
    ["M9", 118.26, 109.213],
    ["M9", 112.86, 102.547],
    ["M9", 112.86, 105.88],
    ["M9", 112.86, 109.213],
    ["M9", 156.06, 102.547],
    ["M9", 156.06, 105.88],
    ["M9", 156.06, 109.213],
    ["M9", 150.66, 102.547],
    ["M9", 150.66, 105.88],
    ["M9", 150.66, 109.213],
    ["M9", 199.26, 102.547],
    ["M9", 199.26, 105.88],
    ["M9", 199.26, 109.213],
    ["M9", 193.86, 102.547],
    ["M9", 193.86, 105.88],
    ["M9", 193.86, 109.213],
    ["M9", 237.06, 102.547],
    ["M9", 237.06, 105.88],
    ["M9", 237.06, 109.213],
    ["M9", 231.66, 102.547],
    ["M9", 231.66, 105.88],
    ["M9", 231.66, 109.213],
    ["M9", 274.86, 102.547],
    ["M9", 274.86, 105.88],
    ["M9", 274.86, 109.213],
    ["M9", 318.06, 102.547],
    ["M9", 318.06, 105.88],
    ["M9", 318.06, 109.213],
    ["M9", 312.66, 102.547],
    ["M9", 312.66, 105.88],
    ["M9", 312.66, 109.213],
    ["M9", 15.66, 122.547],
    ["M9", 15.66, 125.88],
    ["M9", 15.66, 129.213],
    ["M9", 10.26, 122.547],
    ["M9", 10.26, 125.88],
    ["M9", 10.26, 129.213],
    ["M9", 58.86, 122.547],
    ["M9", 58.86, 125.88],
    ["M9", 58.86, 129.213],
    ["M9", 53.46, 122.547],
    ["M9", 53.46, 125.88],
    ["M9", 53.46, 129.213],
    ["M9", 96.66, 122.547],
    ["M9", 96.66, 125.88],
    ["M9", 96.66, 129.213],
    ["M9", 91.26, 122.547],
    ["M9", 91.26, 125.88],
    ["M9", 91.26, 129.213],
    ["M9", 139.86, 122.547],
    ["M9", 139.86, 125.88],
    ["M9", 139.86, 129.213],
    ["M9", 134.46, 122.547],
    ["M9", 134.46, 125.88],
    ["M9", 134.46, 129.213],
    ["M9", 177.66, 122.547],
    ["M9", 177.66, 125.88],
    ["M9", 177.66, 129.213],
    ["M9", 172.26, 122.547],
    ["M9", 172.26, 125.88],
    ["M9", 172.26, 129.213],
    ["M9", 215.46, 122.547],
    ["M9", 215.46, 125.88],
    ["M9", 215.46, 129.213],
    ["M9", 258.66, 122.547],
    ["M9", 258.66, 125.88],
    ["M9", 258.66, 129.213],
    ["M9", 253.26, 122.547],
    ["M9", 253.26, 125.88],
    ["M9", 253.26, 129.213],
    ["M9", 296.46, 122.547],
    ["M9", 296.46, 125.88],
    ["M9", 296.46, 129.213],
    ["M9", 291.06, 122.547],
    ["M9", 291.06, 125.88],
    ["M9", 291.06, 129.213],
]
