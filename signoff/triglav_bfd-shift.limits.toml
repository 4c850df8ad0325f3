# Triglav-BFD: shift-mode power and static IR

# 3% per rail at the shift workload's power
[limits]
ir_drop_pct = 3.0

[power]
mode = "shift"
workload = "test=shift"
