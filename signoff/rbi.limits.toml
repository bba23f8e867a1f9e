# Champlain-RBI, the rigid-body quaternion integrator of one tile, flat block on ASAP7
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed cells; synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5              # static drop per rail

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_128x64 = 2.5 }   # per SRAM macro, an estimate from an abstract model

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

# CLOCKS, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.300]

# CLOCKS, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.300]

# PORTS, functional mode
[[timing.port]]
name = "site_*"                # site records in, site_ready out
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "pos_*"                 # positions out, pos_ready in
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# PORTS, everything else: clocks, resets and scan ports in func, every port in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT, one body every 20 cycles at four sites a lane
[[goal]]
figure = "bench_cycles_per_body"
max = 20.0

# OUTLINE, fixed at the RTL freeze (307.152 x 170.64 um, 1.8 to 1)
[[goal]]
figure = "die_area_um2"
max = 52413.0
