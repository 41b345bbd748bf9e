# Kastelruth-RTE receive transport engine: the specification's limits
kind = "block"
kit = "asap7"

# planned size, set as a ceiling at twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional and memory BIST at 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# header ingress from the abutting packet parser
[[timing.port]]
name = "hdr_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# placement descriptors to the DMA write engine
[[timing.port]]
name = "plc_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# acknowledgments and re-requests to the TX packet builder, across a channel
[[timing.port]]
name = "ack_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rrq_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test, BIST and reset ports, and every port in scan shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# signals on M1 to M7, supply mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# every macro counted as active
[power]
macro_mw.fakeram_256x128 = 3.0

# sustained uniform traffic over all connections with eight-plane reordering
[[goal]]
figure = "bench_headers_per_kcycle"
min = 950

# header accepted to placement issued, without bank contention
[[goal]]
figure = "bench_placement_latency_cycles"
max = 9

# memory BIST over all 24 macros
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# outline at RTL freeze: the frozen netlist at 54% starting utilization, die 410.562 x 207.360 um
[[goal]]
figure = "die_area_um2"
max = 85135
