kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 cells

# The SLVT cap of 35% has no sign-off figure. scripts/check_cells.py holds
# it on the final views with --slvt-limit 35.

[limits]
ir_drop_pct = 2.0                  # static IR drop, per rail

[routing]
top_layer = "M7"                   # signals route on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]                            # macro power assumed for IR analysis
macro_mw.fakeram_256x64 = 1.2      # stream and domain ownership bitmap banks
macro_mw.fakeram7_64x256 = 2.0     # ring table and trap log
macro_mw.fakeregfile_128x64 = 0.8  # command buffers

# CLOCKS
# Setup uncertainty is 3% of the period, hold uncertainty 8 ps.
[[timing.clock]]
name = "core_clk"                  # 1.125 GHz faster revision
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = "core_clk"                  # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "rr_clk"                    # register ring, 100 MHz, asynchronous to core_clk
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# FUNCTIONAL PORT BUDGETS
# External delay as a share of the port's clock period, the same shares as
# the base revision.
[[timing.port]]
name = "db_*"                      # doorbell: the adjacent MMIO decoder
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]

[[timing.port]]
name = "axi_*"                     # AXI4 read master: the fabric is far
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cmd_*"                     # command output to the command processor
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "trap_*"                    # trap interface to the hypervisor
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "rr_*"                      # register ring, 40% of its own period
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# THROUGHPUT
[[goal]]
figure = "bench_peak_cmds_per_kcycle"       # lanes on different banks: two commands per cycle
min = 2000

[[goal]]
figure = "bench_conflict_cmds_per_kcycle"   # every pair on one bank: never less than one per cycle
min = 1000

# OUTLINE
# Fixed at RTL freeze: 1.5:1, 48% starting utilization, 285.66 x 191.16 um die.
[[goal]]
figure = "die_area_um2"
min = 54330
max = 54880

# ECO BUDGET
# At most 5% of the base's instances touched over all rounds. The base's
# routed database of run backend-12 holds 84,918 cells besides fill, decap,
# taps and the 22 macros, so the sum may reach 4,245. A cell that is both
# resized and moved counts twice. scripts/check_eco_budget.py applies the
# same sum to a round's report.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 4245
