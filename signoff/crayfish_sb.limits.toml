# Crayfish-SB top level: limits from the specification

kind = "block"
kit = "asap7"

# ceiling, twice the planned 19,000 cells of the top's own logic
cells = 38000

# core clock, 1.06 GHz at the slow corner
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on the same port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# mesh ports, 350 ps outside the block
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift, 30% of the 10 ns period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# top routes M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top's share of the 3% static drop per rail, which also bounds the PHY supply pins at 2%
[limits]
ir_drop_pct = 2.0

# PHY current of 60 mA, as power at the typical corner's 0.70 V
[power]
macro_mw.d2d_phy = 42.0

# throughput at full load, from the workload run
[[goal]]
figure = "bench_tx_stores_per_cycle"
min = 0.55

[[goal]]
figure = "bench_rx_stores_per_cycle"
min = 0.55

# commit token at the PHY RX pins to the publish beat, worst over all runs
[[goal]]
figure = "bench_max_token_to_publish_cycles"
max = 7

# freed landing slot to its credit at the PHY TX pins, worst over all runs
[[goal]]
figure = "bench_max_free_to_credit_cycles"
max = 5

# frozen outline, 899.136 x 307.530 um: eight frozen partitions, 10 um channels and edges
[[goal]]
figure = "die_area_um2"
max = 276512
