# Linen-CFE

Linen-CFE is the guest command fetch and validation front end of a server IOMMU. Each of 48 guests owns a command ring in memory. A doorbell marks a guest pending, a round robin picks one guest a cycle, and the fetch engine reads its ring over a 256-bit AXI4 read master into eight two-port command buffers. Two decode lanes check each command's opcode and reserved fields and look its stream and domain up in twelve ownership bitmap banks. Legal commands leave in guest order on a two-wide output to the command processor, and an illegal one goes to a trap log and a trap port, and stops only its own guest. The hypervisor sets up rings and bitmaps over a daisy-chained register ring on its own 100 MHz clock.

The block is closed flat in ASAP7 as `linen_cfe`, with 22 SRAM macros, at 1.08 GHz (base revision). The 1.125 GHz revision is to be reached later by timing ECO rounds on the base's routed database. The RTL is frozen at commit 4e716e7, and the outline (a 285.66 x 191.16 um die) was derived from that netlist at 48% starting utilization, as the specification shows under Floorplan.

![linen_cfe of the frozen RTL after the clock tree, repair and global route: guest state orange, retire blue, lookup red, command buffers green, fetch light blue, register ring olive, trap violet, dispatch yellow; macros white, keep-out dark red](doc/layout_placed.png)

The picture is the global-route database of run backend-8 (the flow of commit 5c81a3e on the frozen RTL), drawn by `make pictures` with `PLACED_PICTURE_ODB` set to that database. No routed picture exists yet, because detailed routing has not finished.

## Targets and results

Nothing is signed off yet. Figures come from the back end of the frozen RTL: run backend-8 (the flow of commit 5c81a3e, placement at a target density of 0.45, on the synthesis, floorplan and scan databases of backend-7 at 1a83c76), run backend-7 (the whole flow from synthesis at 1a83c76), the sign-off groups run on backend-7's global-route database, and the CI run of a clean clone at 5c81a3e, unless the row says otherwise. SRAM timing rests on typical-only Liberty with a 10% derate, so every timing figure is an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk base, setup at SS after global route | no negative slack at 925.9 ps | +2.1 ps (estimate) | backend-8 | open until routed and signed off |
| hold after global route | no negative slack at SS and FF | +17.1 ps SS, +14.6 ps FF (estimates) | backend-8 | open until routed and signed off |
| global route overflow | none | none (25.8% of resources used) | backend-8 | met |
| detailed routing | no violation | not converged: 24,556 violations after three passes (density 0.55) | backend-7 | open |
| same design against the final clock, placed | reported | -37.1 ps at 888.9 ps, TNS -1,895.9 ps (-1.2 ps at 925.9 ps) | CI flow at 5c81a3e | for the ECO rounds |
| peak throughput, lanes on different banks | 2,000 commands a kcycle | 2,000 | bench, CI at 5c81a3e | met |
| throughput with every pair on one bank | 1,000 commands a kcycle | 1,000 | bench, CI at 5c81a3e | met |
| buffer read to pins, no conflicts | 8 cycles | 6 validated, 8 trapped (every command without a bank conflict, ownership write or back-pressure) | `make bench-latency`, CI at 5c81a3e | met in simulation |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | CI at 5c81a3e | met, 1 survivor open |
| coverage | 90% lines and branches | 99.2% of lines, 98.2% of branches | CI at 5c81a3e | met |
| gate-level bench, netlist against RTL, equivalence, structure, crossings | pass | pass (gatesim on the synthesized and global-route netlists) | sign-off groups on backend-7's global-route database | met before routing |
| cells | about 50,000 (ceiling 100,000) | 69,351 synthesized, 88,646 after global route | backend-8 | over the plan, see below |
| SLVT share | 35% cap, 25% in the base | 14.3% of cells | backend-8 | met so far |
| utilization at start | 48% | 47.7% over the core without the keep-out | backend-7 floorplan | met |
| static IR drop | 2% per rail | not run | | open |
| DRC, LVS, antennas | kit deck clean | not run | | open |

The guest count was set to 48, the lowest the specification allows, because the first synthesis gave 72,903 cells at 64 guests and 60,979 at 48 (`make rtl-cells`). The guest state costs about 560 cells a guest, mostly in its 48-way read selects.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, the Murphi protocol model (`make model`), the full RTL with all 22 macros, frozen at 4e716e7, the outline derived from it, the testbench with eleven runs and the buffer-to-pin latency measurement, the mutant and coverage bars (coverage in CI since the freeze), the four-state run, lint, and the trial netlist within the trial's timing criterion.

Open:
- Detailed routing of the frozen design, GDS and the whole `signoff run`. With the placer's target density at 0.55 the router had 24,556 violations left after three passes and 2 hours 38 minutes, and was stopped (runs/backend-7.rst). The placement was then spread (target density 0.45), which lowered the densest clusters and improved timing at global route (runs/backend-8.rst). Its detailed routing counted about 22% fewer violations than backend-7 at 90% of the first pass, and had not finished that pass when the session stopped. Nothing is signed off, and no `signoff/pending` list exists yet, because the whole run has not been made.
- One mutant survives although the bars are met (CI at 5c81a3e): bit 2 of the low part of the doorbell decode (rtl/cfe_guest.sv, `doorbell_hit`) stuck at 0. It lets guests 2, 10, 18, 26, 34 and 42 be picked one cycle earlier after a doorbell. The specification fixes no cycle for that pick, and no test catches it yet.
- At 888.9 ps the placed design misses by 37.1 ps at most (CI at 5c81a3e). The decoded-guest paths are gone since the freeze (runs/closure-8.rst). The buffer address of dispatch stage A, the dispatch pick loop and the `cmd_ready` fan-out are now the worst, and are left to the repair margin and the ECO rounds.
- The ownership-write barrier is checked by the bench only. The protocol model leaves bitmap writes out, because the state space ran past five minutes.
- Only the reenable run catches a tail stop racing a command trap in the same cycle.
- Hold repair adds about 10,000 buffers (after the tree to after repair, 78,175 to 88,316 cells in backend-8), mostly on SRAM inputs.
- Repair after the tree reaches +24.9 ps at SS against a target margin of 37 ps, so the base does not yet carry the margin for 888.9 ps on every path.
- Flat timing across a hierarchy does not apply, because the block is flat.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking its tools. It runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow through placement with its checks and `signoff run --early`, the reference model's tests, the four-state run, the buffer-to-pin latency check and lint, and ends with a pass and fail tally. It took 11 minutes on a clean clone at 1e09954, and 15 minutes at 5c81a3e while a detailed route shared the machine.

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
