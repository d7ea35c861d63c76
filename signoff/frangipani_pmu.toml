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
