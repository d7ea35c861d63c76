# Critical-first ECO revision of the derivative with 32-bit counter memories at 850 MHz at the
# slow corner (SS, 0.63 V, 100 C): the derivative's outline, pin order, SRAMs and limits.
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
period_ns = 1.176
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

[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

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

[power]
macro_mw.fakeram7_256x32 = 2.0

[[goal]]
figure = "bench_records_per_kcycle"
min = 8000

[[goal]]
figure = "bench_event_latency_cycles"
max = 10

# The released part's slot, so the derivative drops into it: the outline that 52% starting
# utilization gives, about 2.5:1, with the 2.16 um ring from die to core.
[[goal]]
figure = "die_area_um2"
max = 42700
