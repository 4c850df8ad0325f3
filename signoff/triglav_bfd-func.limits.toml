# Triglav-BFD: functional-mode power and static IR

# 3% per rail at 1.25 times the sustained workload's power; the drop is linear in current
[limits]
ir_drop_pct = 2.4

[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram_256x128 = 2.5       # with its Liberty clock energy (2.6 mW at 960 MHz), 5 mW at one access per cycle
