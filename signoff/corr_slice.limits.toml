# corr_slice: correlation slice partition (four instances in shannon_corr)
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling: twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # share of the 3% per rail left to the partition

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 1.5     # each SRAM at full read rate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # outline at 54% starting utilization, 1:2
max = 11000.0
