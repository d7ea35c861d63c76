# Critical-first ECO revision of the 1 GHz speed grade: the speed grade's outline, pin order,
# SRAMs and limits, with the main clock at 1 GHz at the slow corner (SS, 0.63 V, 100 C).
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# The neighbour runs at 1 GHz too, so the record and event budgets keep their share of
# the main clock's period (530 and 590 of 1,176 ps); the configuration link keeps its
# 400 MHz clock and its 1.0 ns each way.
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.451]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# SRAM power for the drop: 4 mW and 2 mW a macro at 850 MHz, scaled to 1 GHz.
[power]
macro_mw.fakeram_256x64 = 4.71
macro_mw.fakeram7_256x32 = 2.35

[[goal]]
figure = "bench_records_per_kcycle"
min = 8000

[[goal]]
figure = "bench_event_latency_cycles"
max = 10

# The same outline as the 850 MHz revisions, so that the part drops into the same place.
[[goal]]
figure = "die_area_um2"
max = 42700
