# Nyasa-FRW slice partition: the specification's limits

kind = "block"
kit  = "asap7"

# Planned 22,000 cells; a ceiling of twice that
cells = 44000

[limits]
# 3% per rail shared out: 1% inside the slice, 2% on the top grid
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
# SRAM power assumed for IR drop
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Functional clock at 1.0 GHz
[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]
