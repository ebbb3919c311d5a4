# Atria-ICS release 2.1: power of one solve partition at the 125 MHz
# grade, on the testbench's workload over the whole run
kind = "block"
kit = "ihp-sg13g2"

[power]
workload = "test=workload"
mode = "func"

# 30% below release 2.0's 6.23 mW
[[goal]]
figure = "power_mw"
max = 4.36
