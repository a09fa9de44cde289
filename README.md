# Linen-CFE

Linen-CFE is the guest command fetch and validation front end of a server IOMMU. Each of 48 guests owns a command ring in memory. A doorbell marks a guest pending, a round robin picks one guest a cycle, and the fetch engine reads its ring over a 256-bit AXI4 read master into eight two-port command buffers. Two decode lanes check each command's opcode and reserved fields and look its stream and domain up in twelve ownership bitmap banks. Legal commands leave in guest order on a two-wide output to the command processor, and an illegal one goes to a trap log and a trap port, and stops only its own guest. The hypervisor sets up rings and bitmaps over a daisy-chained register ring on its own 100 MHz clock.

The block is built flat in ASAP7 as `linen_cfe`, with 22 SRAM macros, for 1.08 GHz (base revision). It is routed with GDS and not signed off: the last whole sign-off run (S5) passed 27 groups and failed one, electrical, on nine slew pins. The 1.125 GHz revision is to be reached by timing ECO rounds on the base's routed database; those rounds have not started. The RTL was frozen at commit 4e716e7, and one change followed at f85d1da (the guest status select in two register stages, for the worst setup family of sign-off S4). The outline is a fixed 285.66 x 191.16 um die, as the specification derives it under Floorplan.

![linen_cfe, run backend-12: guest state orange, retire blue, lookup red, command buffers green, fetch light blue, register ring olive, trap violet, dispatch yellow; macros white, keep-out dark red](doc/layout_routed.png)

The picture is the final database of run backend-12 (the flow of commit 3074bae, rebuilt from synthesis), drawn by `make pictures`.

## Targets and results

The figures come from sign-off run **S5**, `make signoff SIGNOFF_ARGS=--record` at commit 6c49684 on run backend-12 (the flow and RTL of commit 3074bae, rebuilt from synthesis into an empty build folder; the commits after it change no flow, RTL or constraint file), unless a row names another run. S5's verdict was **SIGNOFF FAIL**, 27 groups passed, failed: electrical. runs/signoff.csv holds its figures, runs/backend-12.rst its report lines, and signoff/pending its one miss. SRAM timing rests on typical-only Liberty with a 10% derate, so every timing figure that touches an SRAM is an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk base, setup at SS, extracted | no negative slack at 925.9 ps | +8.2 ps (func; `u_guest/s3_valid` to the tail clock gates' enables, worst paths in runs/backend-12.rst); +4,303.9 ps in shift | S5 | met |
| setup at TT and FF | no negative slack | +117.7 ps TT, +171.6 ps FF | S5 | met |
| hold, every mode and corner | no negative slack | +20.3 ps SS, +5.5 ps FF | S5 | met |
| slew and capacitance | Liberty limits (320 ps, 23.04 fF) | 9 pins over the slew limit at SS in both modes (worst 417 ps), all BUFx2 driving constant AXI address-channel outputs from about 280 um of wire away; 0 at TT and FF; capacitance met (worst 20.3 fF) | S5 | open |
| port registers near the mean clock arrival | 5% of the period (46.3 ps) | 38.8 ps, 0 of 794 over | S5 | met |
| clock slew at the registers | 60 ps at typical | 29.9 ps | S5 | met |
| static IR drop | 2% per rail, fed every 50 um on M9 | 1.84% VDD, 1.79% VSS (macro power from the kit's Liberty, 115 mW against the specification's 24.8 mW) | S5 | met |
| detailed routing | no violation | 0 (first route and the ECO's route); the kit has no antenna rules | S5 | met |
| LVS, DRC | pass | pass (DRC on the command's sample of windows) | S5 | met |
| global route overflow | none | none | backend-12 | met |
| same design at the fast revision's 888.9 ps | reported | -27.7 ps at SS, TNS -308.8 ps, 39 endpoints, SLVT 12.94% (`make final-888`) | backend-12 | for the ECO rounds |
| peak throughput, lanes on different banks | 2,000 commands a kcycle | 2,000 | S5 (bench group) | met |
| throughput with every pair on one bank | 1,000 commands a kcycle | 1,000 | S5 | met |
| buffer read to pins, no conflicts | 8 cycles | 6 validated, 8 trapped | `make bench-latency` in S5's `make signoff` | met in simulation |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | S5 | met, 1 survivor |
| coverage | 90% lines and branches | 99.2% of lines, 98.2% of branches | S5 | met |
| gate-level bench, netlist against RTL, equivalence, structure, crossings, macros, placement, SDC | pass | pass (gatesim 24 of 24) | S5 | met |
| scan chain flush | every chain shifts | pass on the final netlist (16 chains) | scripts/scan_flush.py in S5's `make signoff` | met |
| SLVT share | 35% cap, 25% in the base | 12.94% of cells | scripts/check_cells.py, backend-12 | met |
| utilization | 70% at most | 53.0% over the core without the keep-out | scripts/check_cells.py, backend-12 | met |
| outline | 285.66 x 191.16 um | 54,606.8 um2 die (goal 54,330 to 54,880) | S5 goals | met |
| cells | about 50,000 (ceiling 100,000) | 69,016 synthesized, 84,918 placed | S5 | over the plan, see below |
| register insertion spread at SS | 60 ps (a plan figure, not a sign-off bar) | 91.4 ps on the extraction (39.7 ps at the tree stage) | scripts/check_clock.py, backend-12 | open |

The guest count was set to 48, the lowest the specification allows, because the first synthesis gave 72,903 cells at 64 guests and 60,979 at 48 (`make rtl-cells`). The guest state costs about 560 cells a guest, mostly in its 48-way read selects.

Flat timing across a hierarchy does not apply, because the block is flat.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, both Murphi models (`make model`), the full RTL with all 22 macros, the fixed outline, the testbench with twelve runs and the buffer-to-pin latency measurement, the mutant and coverage bars, the four-state run, lint, and every sign-off group of the base revision except electrical: setup and hold in both modes at every corner, clocks and port skew, static IR drop, routing, DRC and LVS (S5).

Open:
- Slew at SS on nine constant AXI outputs (signoff/pending). Each BUFx2 driver and its tie cell stand by the east edge at about (280, 142) um, while the pins sit at x = 135 to 142 um on the south edge, about 280 um of wire away; the placer had no timing to pull them toward their pins, and the flow's slew repair did not flag them. The drivers of constant outputs must be placed at their pins, and those nets routed again. The base is not signed off until a whole run passes.
- The register insertion spread at SS is 91.4 ps on the routed wires against the plan's 60 ps. The tree stage balances it to 39.7 ps, and the routes in the crowded guest rows move late branches by up to 50 ps. A second balance on the global-route estimate was tried and not taken (runs/cts-3.rst).
- At 888.9 ps the routed base misses by 27.7 ps at SS over 39 endpoints (the tail clock gates' enables from `u_guest/s3_valid`). The faster revision's ECO rounds, its sign-off configuration, the hand-off views (`make handoff`) and the release have not been started.
- One mutant survives: a guest clock gate's test enable inverted. The registers behind that gate only load values that they already hold when the gate opens, so no RTL run tells the mutant apart; this rests on reading the code, not on a proof.
- The `scan_mode` branch of the reset synchronizer is not covered, and no run checks that the reset pins replace the synchronized resets in scan mode.
- Sign-off takes the macros' power from the kit's Liberty (115 mW in all) rather than the specification's assumption (24.8 mW), so the IR figure is on the safe side.
- Hold repair adds about 600 buffers before routing, most of them delay cells on SRAM data inputs. Hold buffers keep 20 ps of setup.
- The ECO's detailed route visits the whole block in every pass, so 40 nets took 33 minutes, and a trial on backend-11 needed one retry on a pin without an access point (runs/eco-1.rst).


## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking its tools. It runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow through placement with its checks and `signoff run --early`, the reference model's tests, the four-state run, the buffer-to-pin latency check and lint, and ends with a pass and fail tally. On a clean clone with an empty HOME it took 17 minutes at 8187cd7 (6 passed, 0 failed) while a detailed route shared the machine, 13 minutes at 6c49684 (6 passed, 0 failed) while a sign-off run shared it, and 13 minutes at d63f2ff (6 passed, 0 failed).

| target | what it does |
|---|---|
| `make sim` | the bench, one Verilator build and every run of design.json |
| `make bench-latency` | peak and traps runs, buffer read to pins at most 8 cycles |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi models, protocol and ownership-write barrier (Rumur, outside CI) |
| `make flow-place`, `make flow-report` | synthesis, floorplan, power grid, scan, placement, timing at both periods |
| `make final` | clock tree, repair, routing, the timing ECO on the routed database (threshold swaps, then buffers with only their nets routed again), GDS |
| `make final-888` | the routed base timed at the fast revision's 888.9 ps, with its failing endpoints counted |
| `make signoff` | the IR feed points from the final database, then the latency check, the back end's own checks (SLVT share, utilization, port-register skew, scan flush) and the whole sign-off command, each run even when one before it fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make pictures` | the layout pictures from the placed and routed databases |

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and Rumur for `make model` (installed from Debian by the make target).

## Layout of the repository

rtl/ holds one module per file, rtl/models/ our SRAM models, tb/ the testbench, model/ the Python reference model and model/murphi/ the protocol model, tests/cases/ the case files that the model generates, constraints/ the SDC for both modes, flow/ the flow's Tcl stages, scripts/ the project's own checks, signoff/ the sign-off configuration and its locked limits, doc/ the specification, interface, review and integration notes, and runs/ the run table and records.
