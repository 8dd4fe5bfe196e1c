# Salatiga-RSE: limits from the specification, one flat level.

kind = "block"
kit = "asap7"
cells = 164000                     # ceiling: twice the 82,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip grid

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram7_256x32 = 2.0, fakeram_256x64 = 2.0 }

# CLOCKS

[[timing.clock]]
name = ["clk_dfi"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz root
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_host"]
modes = ["func"]
period_ns = 1.818                  # clk_dfi divided by 2
uncertainty_ns = [0.008, 0.045]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 3.636                  # clk_dfi divided by 4
uncertainty_ns = [0.008, 0.090]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.090]

# PORT BUDGETS

[[timing.port]]
name = ["dfi*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["slot*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["host*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.820]

[[timing.port]]
name = ["reg*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["phase*"]
modes = ["func"]
output_ns = [0.0, 0.450]           # north and west, beside the slot port

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]            # tester timing on scan_clk
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# OUTLINE

[[goal]]
figure = "die_area_um2"
max = 35010                        # the 2:1 outline at 66% utilization, fixed at RTL freeze: 264.6 x 132.3 um

# THROUGHPUT

[[goal]]
figure = "bench_partial_write_cycles"
max = 4.0                          # one partial write per four clk_host cycles per subchannel

[[goal]]
figure = "bench_residency_max_cycles"
max = 255                          # residency under 256 clk_host cycles
