# ------------------------------------------------------------------
# barinas_mre.limits.toml
# Barinas-MRE sign-off targets from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling, twice the 50,000-cell estimate at three lanes

[limits]
ir_drop_pct = 2.4                     # 3% per rail at 1.25 times the peak workload's power

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw.fakeram_256x128 = 4.0        # one access per cycle
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 2.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Ports in functional mode
# ------------------------------------------------------------------

[[timing.port]]
name     = ["hdr_valid", "hdr_data", "hdr_desc"]
modes    = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name     = ["cr_count", "cp_ready"]
modes    = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name      = ["cp_valid", "cp_data", "cp_desc", "cr_active"]
modes     = ["func"]
output_ns = [0.0, 0.365]

# ------------------------------------------------------------------
# Throughput and latency from the bench
# ------------------------------------------------------------------

[[goal]]
figure = "bench_untunneled_copies_per_cycle"
min    = 3.0

[[goal]]
figure = "bench_tunneled_copies_per_cycle"
min    = 1.5

[[goal]]
figure = "bench_first_copy_latency_cycles"
max    = 12

# Repeated packets to one group of six or more untunneled copies, or three or
# more tunneled ones, whatever the group's last row
[[goal]]
figure = "bench_rate_untunneled_6"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_7"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_8"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_9"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_10"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_11"
min    = 3.0

[[goal]]
figure = "bench_rate_untunneled_12"
min    = 3.0

[[goal]]
figure = "bench_rate_tunneled_3"
min    = 1.5

[[goal]]
figure = "bench_rate_tunneled_4"
min    = 1.5

[[goal]]
figure = "bench_rate_tunneled_5"
min    = 1.5

[[goal]]
figure = "bench_rate_tunneled_6"
min    = 1.5

# Groups of six or more whose queues move between lanes from packet to packet
[[goal]]
figure = "bench_alternate_copies_per_cycle"
min    = 3.0

# ------------------------------------------------------------------
# Outline fixed at RTL freeze
# ------------------------------------------------------------------

# 615.60 x 126.36 um: 46% starting utilization and an aspect of 5.0
[[goal]]
figure = "die_area_um2"
max    = 77788
