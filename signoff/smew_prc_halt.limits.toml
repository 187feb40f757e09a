
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M1 to M7 carry signals
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0     # account bank, at full read rate
macro_mw.fakeram_256x64 = 1.8      # risk array
macro_mw.fakeram7_64x256 = 2.2     # spread credit

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]     # scan shift at 100 MHz on both clock ports
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS

[[timing.port]]
name = ["ord_data*", "ord_valid", "ord_ready"]    # decoder abuts the block
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

[[timing.port]]
name = ["dec_data*", "dec_valid", "dec_ready"]    # order router across the die
modes = ["func"]
input_ns = [0.0, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["ord_data*", "ord_valid", "ord_ready", "dec_data*", "dec_valid", "dec_ready",
        "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*",
        "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT AND LATENCY, from the workload run of the testbench

[[goal]]
figure = "spread_cycles_per_order_at_16_lanes"      # one order per 2 cycles, accounts over both banks
value = "bench_spread_cycles_per_order * bench_lanes / 16.0"
max = 2.0

[[goal]]
figure = "single_account_cycles_per_order_at_16_lanes"   # one order per 6 cycles on one account
value = "bench_single_account_cycles_per_order * bench_lanes / 16.0"
max = 6.0

[[goal]]
figure = "bench_max_latency_cycles"                 # order to decision
max = 12

# OUTLINE, fixed at the RTL freeze

[[goal]]
figure = "die_area_um2"          # 1.4:1 core at 54% starting utilization of the frozen netlist, 2.16 um margin
min = 40540.0
max = 40550.0
