# Atria-ICS release 2.1: power of the top with its four partitions at
# the 125 MHz grade, on the testbench's workload over the whole run
kind = "block"
kit = "ihp-sg13g2"

[power]
workload = "test=workload"
mode = "func"

# 30% below release 2.0's 41.24 mW
[[goal]]
figure = "power_mw"
max = 28.9
