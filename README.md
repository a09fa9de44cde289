# Linen-CFE

Linen-CFE is the guest command fetch and validation front end of a server IOMMU. Each of 48 guests owns a command ring in memory. A doorbell marks a guest pending, a round robin picks one guest a cycle, and the fetch engine reads its ring over a 256-bit AXI4 read master into eight two-port command buffers. Two decode lanes check each command's opcode and reserved fields and look its stream and domain up in twelve ownership bitmap banks. Legal commands leave in guest order on a two-wide output to the command processor, and an illegal one goes to a trap log and a trap port, and stops only its own guest. The hypervisor sets up rings and bitmaps over a daisy-chained register ring on its own 100 MHz clock.

The block is built flat in ASAP7 as `linen_cfe`, with 22 SRAM macros, for 1.08 GHz (base revision); it is routed, with GDS, and not signed off yet. The 1.125 GHz revision is to be reached later by timing ECO rounds on the base's routed database. The RTL is frozen at commit 4e716e7, and the outline (a 285.66 x 191.16 um die) was derived from that netlist at 48% starting utilization, as the specification shows under Floorplan.

![linen_cfe of the frozen RTL after the timing ECO, the grid rebuild and the second detailed route: guest state orange, retire blue, lookup red, command buffers green, fetch light blue, register ring olive, trap violet, dispatch yellow; macros white, keep-out dark red](doc/layout_routed.png)

The picture is the final database of run backend-11 (the flow of commit e30f2c3: backend-10's routed database, a timing ECO with the power grid rebuilt, then the whole block routed again), drawn by `make pictures`.

## Targets and results

Nothing is signed off yet. Four whole `signoff run`s have been made on routed databases of the frozen RTL, all with `--record`:

- **S1**, on run backend-10 (the flow of commit ad6b60c; sign-off configuration of f041f4b): SIGNOFF FAIL, 23 groups passed, failed routing, ir, slack, clocks and electrical (runs/backend-10.rst).
- **S2**, on run backend-11 (the flow of commit e30f2c3: backend-10's routed database, the timing ECO of flow/eco.tcl with the power grid rebuilt, and the whole block routed again): SIGNOFF FAIL, 21 groups passed, failed routing, drc, lvs, slack, clocks and electrical, ir open on its pending row. Its database held none of the router's patches (runs/backend-11.rst).
- **S3**, on run backend-11 with its route run again by the flow of commit 8e3c8d0, which saves the database before the extraction (same route, same timing): SIGNOFF FAIL, 21 groups passed; drc and lvs failed only on S2's pending rows, under which nothing failed any more, and every other miss (routing, ir, slack, clocks, electrical) stands open on its pending row. Those two rows are now removed.
- **S4**, the same database and flow as S3, run again by `make signoff SIGNOFF_ARGS=--record` at commit 9ca5893 with the narrowed pending list: **SIGNOFF OPEN**, 23 groups passed, open: routing, ir, slack, clocks and electrical, each miss on its pending row. runs/signoff.csv holds S4's figures (the same as S3's), and signoff/pending lists its misses.

Other rows name their run: the back end's own stage reports (backend-9 to backend-11), scripts/check_*.py on the final views, and the CI run of a clean clone at 8e3c8d0. The flow's files at 8e3c8d0 and later rebuild backend-11 as S3 read it. SRAM timing rests on typical-only Liberty with a 10% derate, so every timing figure that touches an SRAM is an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core_clk base, setup at SS, extracted | no negative slack at 925.9 ps | S3 and S2: -98.9 ps, TNS -3,291 ps (275 endpoints); S1: -95.8 ps, TNS -6,699 ps (266 of 33,127 endpoints) | S2, S1 | open |
| hold, every mode and corner, extracted | no negative slack | S3 and S2: -4.1 ps at FF in both modes (a guest's occupancy flop behind a gated branch); S1: +0.8 ps (SS, a scan input) | S2, S1 | open |
| setup at TT and FF, both modes; shift mode | no negative slack | S1: +133.0 ps TT, +182.5 ps FF; shift at least +4,305.9 ps | S1 | met in S1 |
| slew and capacitance | Liberty limits (320 ps, 23.04 fF) | S3 and S2: 262 pins over at SS (worst 432 ps), 14 at TT, 5 at FF, capacitance met; S1: 796 pins over at SS (worst 551 ps), 2 over capacitance | S2, S1 | open |
| port registers near the mean clock arrival | 5% of the period (46.3 ps) | S3 and S2: met, every port register within the limit (the ECO's leaf buffer; scripts/check_clock.py: -38.1 ps at SS); S1: 56.3 ps early (`u_fetch/r_data_q[7]`) | S2, S1 | met in S2 |
| clock slew at the registers | 60 ps at typical | S3 and S2: 13 clock pins over at TT, worst 83.3 ps (`u_guest/g_guest[5].enabled_q`), after the ECO routed the clock nets again; S1: met | S2, S1 | open |
| static IR drop | 2% per rail, fed every 50 um on M9 | S3 and S2: 2.43% VDD, 2.31% VSS (the grid that the ECO builds; worst at a command buffer); S1: 17.6% VDD, 16.4% VSS | S2, S1 | open |
| detailed routing | no violation | 1 violation in every route: M4 spacing where the ring-table and trap RAMs abut (it needs a gap between them in the floorplan and a full rebuild; not yet made); no antenna violation (the kit has no antenna rules) | S2, S1 | open |
| LVS, DRC | pass | S4, S3 and S1: both pass (DRC on the command's sample of windows); S2 failed both on a database saved without the router's patches | S3, S1 | met in S3 |
| global route overflow | none | none (backend-9; backend-11 again after the grid rebuild) | backend-11 | met |
| same design against the final clock | reported | -131.7 ps at 888.9 ps at SS, TNS -21,812 ps (backend-10, `make final-888`) | backend-10 | for the ECO rounds |
| peak throughput, lanes on different banks | 2,000 commands a kcycle | 2,000 | S1, S2 (bench group) | met |
| throughput with every pair on one bank | 1,000 commands a kcycle | 1,000 | S1, S2 | met |
| buffer read to pins, no conflicts | 8 cycles | 6 validated, 8 trapped (every command without a bank conflict, ownership write or back-pressure) | `make bench-latency` in `make signoff` for S2 | met in simulation |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 (CI); S1's draw: passed, survivor 25 | CI, S1 | met, 1 survivor open |
| coverage | 90% lines and branches | 99.2% of lines, 98.2% of branches | CI, S1 | met |
| gate-level bench, netlist against RTL, equivalence, structure, crossings, macros, placement, SDC, exceptions | pass | pass in S1 (gatesim 22 of 22 on the final netlist; rtl: 74 of 49,033 compare points rest on 20,000 random cycles, not proof) | S1 | met in S1 |
| scan chain flush | every chain shifts | pass on the final netlist (16 chains) | scripts/scan_flush.py, backend-11 | met |
| cells | about 50,000 (ceiling 100,000) | 69,351 synthesized, 85,436 routed | S2, backend-11 | over the plan, see below |
| SLVT share | 35% cap, 25% in the base | 14.90% of cells (scripts/check_cells.py; 52.6% utilization over the core without the keep-out) | backend-11 | met |
| utilization at start | 48% | 47.7% over the core without the keep-out | backend-7 floorplan | met |

The guest count was set to 48, the lowest the specification allows, because the first synthesis gave 72,903 cells at 64 guests and 60,979 at 48 (`make rtl-cells`). The guest state costs about 560 cells a guest, mostly in its 48-way read selects.

Flat timing across a hierarchy does not apply, because the block is flat.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, the Murphi protocol model (`make model`), the full RTL with all 22 macros, frozen at 4e716e7, the outline derived from it, the testbench with eleven runs and the buffer-to-pin latency measurement, the mutant and coverage bars (coverage in CI since the freeze), the four-state run, lint, the trial netlist within the trial's timing criterion, and the first full pass: a routed `linen_cfe` with GDS, four whole sign-off runs in both modes and at every corner with their misses in signoff/pending, and `make signoff` running the project's own checks with the command.

Open, each with its figure above:
- Setup at SS. The worst paths run from the guest status and pointer read selects (`u_guest/status_select`) through chains of BUFx2 with ten loads each to the status and pointer words, whose capture flops are clocked about 88 ps before the launch flops. The ECO's repair reached +28.9 ps on backend-10's wires, but the ECO then routed the whole block again, and the new wires undid it (runs/backend-11.rst). The detailed router did not route only the touched nets: with the other nets' wires kept, its first pass counted 3.5 million violations at 80%. The next round has to repair on the wires that stay.
- Hold at FF after the second route (-4.1 ps, a guest's occupancy flop behind a gated branch): the clock nets were routed again with everything else.
- Static IR drop: the grid of flow/pdn.tcl gave 17.6%. Trials on backend-10's database with denser M6 to M9 straps and closer macro straps took it to 2.43% (runs/backend-11.rst), and the ECO builds that grid. The worst nodes are the command buffers, where sign-off feeds a macro's current in at the middle of its middle M4 stripe. Next: the core's M5 at 5.4 um and M6 straps over the middle of the command buffers, and the grid moved into flow/pdn.tcl at the next full rebuild.
- The routing violation where the ring-table and trap RAMs abut: the trap RAM's lowest M4 pin lies 48 nm from the other macro's obstruction, and wide metal needs 72 nm. It needs a gap in the floorplan and a full rebuild.
- Clock slew at the registers: 13 clock pins over 60 ps at TT in S2 (worst 83.3 ps), met in S1; the ECO routed the clock nets again with everything else.
- One mutant survives although the bars are met: bit 2 of the low part of the doorbell decode (rtl/cfe_guest.sv, `doorbell_hit`) stuck at 0. It lets guests 2, 10, 18, 26, 34 and 42 be picked one cycle earlier after a doorbell. The specification fixes no cycle for that pick, and no test catches it yet.
- At 888.9 ps the routed base misses by 131.7 ps at SS (backend-10). The base does not carry the margin for the 1.125 GHz revision yet.
- The ownership-write barrier is checked by the bench only. The protocol model leaves bitmap writes out, because the state space ran past five minutes.
- Only the reenable run catches a tail stop racing a command trap in the same cycle.
- Hold repair adds 828 buffers before routing (backend-9) and 57 more in the ECO, most of them delay cells on SRAM data inputs. Hold buffers keep 20 ps of setup.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking its tools. It runs sign-off's function checks (lock, design, bench, mutants, coverage), the flow through placement with its checks and `signoff run --early`, the reference model's tests, the four-state run, the buffer-to-pin latency check and lint, and ends with a pass and fail tally. It took 11 minutes on a clean clone at 1e09954, and 12 minutes at 467ccfd (6 passed, 0 failed) while a detailed route shared the machine 15 minutes at 8e3c8d0 (6 passed, 0 failed) while a sign-off run and a detailed route shared the machine, and 14 minutes at bcc0027 (6 passed, 0 failed).

| target | what it does |
|---|---|
| `make sim` | the bench, one Verilator build and every run of design.json |
| `make bench-latency` | peak and traps runs, buffer read to pins at most 8 cycles |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the Murphi protocol model (Rumur, outside CI) |
| `make flow-place`, `make flow-report` | synthesis, floorplan, power grid, scan, placement, timing at both periods |
| `make final` | clock tree, repair, routing, the timing ECO and the second route, GDS (back end) |
| `make final-888` | the routed base timed at the fast revision's 888.9 ps |
| `make signoff` | the IR feed points from the final database, then the latency check, the back end's own checks (SLVT share, utilization, port-register skew, scan flush) and the whole sign-off command, each run even when one before it fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make pictures` | the layout pictures from the placed and routed databases |

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and Rumur for `make model` (installed from Debian by the make target).

## Layout of the repository

rtl/ holds one module per file, rtl/models/ our SRAM models, tb/ the testbench, model/ the Python reference model and model/murphi/ the protocol model, tests/cases/ the case files that the model generates, constraints/ the SDC for both modes, flow/ the flow's Tcl stages, scripts/ the project's own checks, signoff/ the sign-off configuration and its locked limits, doc/ the specification, interface, review and integration notes, and runs/ the run table and records.
