# Atria-ICS 125 MHz grade: the core clock of that grade, at both levels,
# beside each level's own limits
kind = "block"
kit = "ihp-sg13g2"

# Functional core clock at 125 MHz
[[goal]]
figure = "period_ns"
max = 8.0

# The grade changes no cycle at any port: latency stays 27 at four lanes
[[goal]]
figure = "solve_latency_change"
value = "(bench_solve_latency_cycles - 27) * (bench_solve_latency_cycles - 27)"
max = 0
