# =============================================================================
# outwash_cpr.limits.toml  Specification limits for the Outwash-CPR macro
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000            # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3           # per rail

[routing]
top_layer        = "M7"   # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_32x46 = 1.0 }

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name     = "eq_*"
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = "fec_*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 32

[[goal]]
figure = "bench_max_latency_cycles"
max    = 44

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Frozen outline at RTL freeze: die 186.624 x 118.260 um (core 182.304 x
# 113.940 um, 1.6:1, sized at 53% starting utilization with the macros counted)
[[goal]]
figure = "die_area_um2"
max    = 22070.2
