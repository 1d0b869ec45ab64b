# Crayfish-SB channel partition: limits from the specification

kind = "block"
kit = "asap7"

# ceiling, twice the 9,600 cells that the trial synthesis counted for one partition
cells = 19200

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

# partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the partition's share of the 3% static drop per rail; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

# SRAM currents of 5 mA and 2 mA, as power at the typical corner's 0.70 V
[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_128x64 = 1.4

# frozen outline, 101.142 x 127.440 um, sized for 54% utilization at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 12890
