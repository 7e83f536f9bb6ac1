# Limits of the kvu_engine block, from its specification

kind = "block"
kit = "asap7"

# the specification's estimate of about 50,000 instances, doubled; the size check allows 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 2.5

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# port budgets in functional mode

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz gets the ring's budget, the other 100 MHz interface on the south edge

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x34 = 1.2, fakeram7_64x256 = 1.2 }

# sustained throughput of the workload run

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_updates_per_kcycle"
min = 125

# fixed latency: a bucket-cache hit issues its record-header read within nine cycles of acceptance

[[goal]]
figure = "bench_header_read_latency_cycles"
max = 9

# outline at RTL freeze: the 3:2 die whose free area holds the frozen netlist at 52% utilization
# (285.120 x 190.080 um)

[[goal]]
figure = "die_area_um2"
max = 54196
