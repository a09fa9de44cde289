# Linen-CFE

Linen-CFE is the guest command fetch and validation front end of a server IOMMU. Each of 48 guests owns a command ring in memory. A doorbell marks a guest pending, a round robin picks one guest a cycle, and the fetch engine reads its ring over a 256-bit AXI4 read master into eight two-port command buffers. Two decode lanes check each command's opcode and reserved fields and look its stream and domain up in twelve ownership bitmap banks. Legal commands leave in guest order on a two-wide output to the command processor, and an illegal one goes to a trap log and a trap port, and stops only its own guest. The hypervisor sets up rings and bitmaps over a daisy-chained register ring on its own 100 MHz clock.

The block is closed flat in ASAP7 as `linen_cfe`, with 22 SRAM macros, at 1.08 GHz (base revision). The 1.125 GHz revision is to be reached later by timing ECO rounds on the base's routed database. The RTL is frozen at commit 4e716e7, and the outline (a 285.66 x 191.16 um die) was derived from that netlist at 48% starting utilization, as the specification shows under Floorplan.

![linen_cfe of the frozen RTL after the clock tree, repair and global route: guest state orange, retire blue, lookup red, command buffers green, fetch light blue, register ring olive, trap violet, dispatch yellow; macros white, keep-out dark red](doc/layout_placed.png)

The first picture is the global-route database of run backend-9 (the flow of commit 3c5c8c8 on the frozen RTL), drawn by `make pictures` with `PLACED_PICTURE_ODB` set to that database. The routed database of run backend-10 (commit ad6b60c's flow; fill drawn dimmed) follows, drawn by `make pictures`:

![linen_cfe of the frozen RTL after detailed routing and fill, same colours](doc/layout_routed.png)

## Targets and results

Nothing is signed off yet. Figures come from the back end of the frozen RTL: run backend-10 for the routed rows (the flow of commit ad6b60c on backend-9's repaired database; the finish stage's own timing on one extraction read at both corners), run backend-9 (the flow of commit 3c5c8c8, hold repair with the kit's delay cells and M2 and M3 held back in global route, on backend-8's databases up to the clock tree), the sign-off groups run on backend-9's global-route database (`signoff run --early` for the constraint checks, and the rest with that database in place of the final one), runs backend-8 and backend-7 where named, and the CI run of a clean clone at 467ccfd, unless the row says otherwise. SRAM timing rests on typical-only Liberty with a 10% derate, so every timing figure is an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk base, setup at SS after global route | no negative slack at 925.9 ps | +0.0 ps (estimate; +36.7 ps after repair) | backend-9 | open until routed and signed off |
| hold after global route | no negative slack at SS and FF | +14.6 ps SS, +9.2 ps FF (estimates) | backend-9 | open until routed and signed off |
| global route overflow | none | none (M2 held back 50%, M3 40%; 29.4% of the remaining resources used) | backend-9 | met |
| core_clk base, setup at SS on the final extraction | no negative slack at 925.9 ps | -95.8 ps, TNS -6,699.1 ps (guest status and pointer read selects, and the guest reset fan-out) | backend-10, finish stage's own timing | open |
| hold on the final extraction | no negative slack at SS and FF | +0.6 ps SS, +2.6 ps FF | backend-10, finish stage's own timing | met in the flow's timing, not signed off |
| detailed routing | no violation | backend-10: 1 violation left after ten passes in 49 minutes (M4 spacing where the ring-table and trap RAMs abut), 0 antenna violations by check_antennas; GDS written; backend-9: not converged: 31,257 after the first pass, then 5,187, 3,736, 482, 293, 162, 160, 117 and 117 after eight passes (about 4 hours); 116 of the last 117 in one 22 x 8 um spot of gated clock nets | backend-10, backend-9 | open |
| port registers near the mean clock arrival | 5% of the period (46.3 ps) | 56.3 ps before the mean at SS on the final extraction (`u_fetch/r_data_q[7]`; 46.6 ps on backend-9's global-route estimates) | backend-10, scripts/check_clock.py | open |
| clock slew at the registers | 60 ps at typical | 66.3 ps at SS and FF at worst on the final extraction (109.3 ps on backend-9's global-route estimates, with the double-spacing rule) | backend-10, scripts/check_clock.py | open (typical corner not measured by the flow) |
| same design against the final clock, routed | reported | -131.7 ps at 888.9 ps at SS, TNS -21,811.8 ps (`make final-888`) | backend-10 | for the ECO rounds |
| same design against the final clock, placed | reported | -37.1 ps at 888.9 ps, TNS -1,895.9 ps (-1.2 ps at 925.9 ps) | CI flow at 467ccfd | for the ECO rounds |
| peak throughput, lanes on different banks | 2,000 commands a kcycle | 2,000 | bench, CI at 467ccfd | met |
| throughput with every pair on one bank | 1,000 commands a kcycle | 1,000 | bench, CI at 467ccfd | met |
| buffer read to pins, no conflicts | 8 cycles | 6 validated, 8 trapped (every command without a bank conflict, ownership write or back-pressure) | `make bench-latency`, CI at 467ccfd | met in simulation |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | CI at 467ccfd | met, 1 survivor open |
| coverage | 90% lines and branches | 99.2% of lines, 98.2% of branches | CI at 467ccfd | met |
| gate-level bench, netlist against RTL, equivalence, structure, crossings, macros, placement | pass | pass (gatesim 22 of 22 on the synthesized and global-route netlists; rtl with 74 of 49,033 compare points on 20,000 random cycles, not proof) | sign-off groups on backend-9's global-route database | met before routing |
| SDC, constrained paths, exceptions | pass | pass | `signoff run --early` on backend-9's global-route database | met before routing |
| scan chain flush | every chain shifts | pass on the final netlist (16 chains) | scripts/scan_flush.py, backend-10 | met |
| cells | about 50,000 (ceiling 100,000) | 69,351 synthesized, 84,290 routed | backend-10 | over the plan, see below |
| SLVT share | 35% cap, 25% in the base | 15.04% of cells, routed (scripts/check_cells.py; 52.3% utilization over the core without the keep-out) | backend-10 | met in the flow, not signed off |
| utilization at start | 48% | 47.7% over the core without the keep-out | backend-7 floorplan | met |
| static IR drop | 2% per rail | not run | | open |
| DRC, LVS, antennas | kit deck clean | sign-off decks not run; the router leaves 1 violation and check_antennas none | backend-10 | open |

The guest count was set to 48, the lowest the specification allows, because the first synthesis gave 72,903 cells at 64 guests and 60,979 at 48 (`make rtl-cells`). The guest state costs about 560 cells a guest, mostly in its 48-way read selects.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, the Murphi protocol model (`make model`), the full RTL with all 22 macros, frozen at 4e716e7, the outline derived from it, the testbench with eleven runs and the buffer-to-pin latency measurement, the mutant and coverage bars (coverage in CI since the freeze), the four-state run, lint, and the trial netlist within the trial's timing criterion.

Open:
- The whole `signoff run`, `signoff/pending` and runs/signoff.csv. Backend-10 (runs/backend-10.rst) is the first routed database with GDS: detailed routing ended after ten passes in 49 minutes with one violation, but the finish stage's timing on the final extraction misses setup at SS by 95.8 ps (TNS -6,699 ps) and one port register lies 56.3 ps from the mean clock arrival (limit 46.3 ps). The session's runs had to stop before sign-off could run on it. How it got there: backend-7 (density 0.55) stalled at 24,556 violations; backend-8 (density 0.45) had 51,194 after its first pass; backend-9 (runs/backend-9.rst) freed the kit's HB delay cells for hold repair, which took the hold buffers from 6,368 to 828, and held back half of M2 and 40% of M3 in global route, but stalled at 117 violations after four and a half hours, 116 of them in one spot where the first buffers of 40 guests' gated tail-clock trees stand under the tree builder's double-spacing rule. Backend-10 takes that rule off the 1,028 clock nets behind the gates.
- Setup on the final extraction: global route estimated +0.2 ps at SS, the extraction -95.8 ps. The worst paths run from the guest status and pointer read selects (`u_guest/status_select`) to the status and pointer words, and from a guest reset copy to the size registers. They are not yet read in full.
- The one routing violation lies where the ring-table RAM and the trap RAM abut without a gap on the west edge.
- One mutant survives although the bars are met (CI at 467ccfd): bit 2 of the low part of the doorbell decode (rtl/cfe_guest.sv, `doorbell_hit`) stuck at 0. It lets guests 2, 10, 18, 26, 34 and 42 be picked one cycle earlier after a doorbell. The specification fixes no cycle for that pick, and no test catches it yet.
- At 888.9 ps the routed design misses by 131.7 ps at SS (backend-10, `make final-888`), and the placed design by 37.1 ps (CI at 467ccfd). The decoded-guest paths are gone since the freeze (runs/closure-8.rst). The buffer address of dispatch stage A, the dispatch pick loop and the `cmd_ready` fan-out are now the worst, and are left to the repair margin and the ECO rounds.
- The ownership-write barrier is checked by the bench only. The protocol model leaves bitmap writes out, because the state space ran past five minutes.
- Only the reenable run catches a tail stop racing a command trap in the same cycle.
- Hold repair now adds 828 buffers, most of them delay cells on SRAM data inputs (backend-9; 6,368 BUFx2 and larger in backend-8). Hold buffers keep 20 ps of setup, since one 87 ps delay cell in front of a guest flop once took setup at SS to +1.4 ps.
- Repair after the tree reaches +36.7 ps at SS against a target margin of 37 ps, but global route's wires take it to +0.2 ps and the extraction to -95.8 ps, so the base does not carry the margin for 888.9 ps; no repair runs after routing yet.
- Port register `u_fetch/r_data_q[7]` lies 56.3 ps before the mean clock arrival at SS on the final extraction (limit 46.3 ps), and the worst clock slew at the registers is 66.3 ps at SS and FF (the limit, 60 ps, is at typical, which the flow does not time).
- Flat timing across a hierarchy does not apply, because the block is flat.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking its tools. It runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow through placement with its checks and `signoff run --early`, the reference model's tests, the four-state run, the buffer-to-pin latency check and lint, and ends with a pass and fail tally. It took 11 minutes on a clean clone at 1e09954, and 12 minutes at 467ccfd (6 passed, 0 failed) while a detailed route shared the machine.

| target | what it does |
|---|---|
| `make sim` | the bench, one Verilator build and every run of design.json |
| `make bench-latency` | peak and traps runs, buffer read to pins at most 8 cycles |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the Murphi protocol model (Rumur, outside CI) |
| `make flow-place`, `make flow-report` | synthesis, floorplan, power grid, scan, placement, timing at both periods |
| `make final` | clock tree, repair, routing, GDS (back end) |
| `make final-888` | the routed base timed at the fast revision's 888.9 ps |
| `make signoff` | the back end's own checks (SLVT share, utilization, port-register skew, scan flush), the latency check, the IR feed points from the routed database, then the whole sign-off command; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make pictures` | the layout pictures from the placed and routed databases |

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and Rumur for `make model` (installed from Debian by the make target).

## Layout of the repository

rtl/ holds one module per file, rtl/models/ our SRAM models, tb/ the testbench, model/ the Python reference model and model/murphi/ the protocol model, tests/cases/ the case files that the model generates, constraints/ the SDC for both modes, flow/ the flow's Tcl stages, scripts/ the project's own checks, signoff/ the sign-off configuration and its locked limits, doc/ the specification, interface, review and integration notes, and runs/ the run table and records.
