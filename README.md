# Linen-CFE

Linen-CFE is the guest command fetch and validation front end of a server IOMMU. Each of 48 guests owns a command ring in memory. A doorbell marks a guest pending, a round robin picks one guest a cycle, and the fetch engine reads its ring over a 256-bit AXI4 read master into eight two-port command buffers. Two decode lanes check each command's opcode and reserved fields and look its stream and domain up in twelve ownership bitmap banks. Legal commands leave in guest order on a two-wide output to the command processor, and an illegal one goes to a trap log and a trap port, and stops only its own guest. The hypervisor sets up rings and bitmaps over a daisy-chained register ring on its own 100 MHz clock.

The block is built flat in ASAP7 as `linen_cfe`, with 22 SRAM macros, in two revisions. The base revision runs core_clk at 1.08 GHz (925.9 ps). The faster revision, `linen_cfe_fast`, runs core_clk at 1.125 GHz (888.9 ps) and is made by timing ECO rounds on the base's routed database, with the same RTL, pins, macros and clock tree. The outline is a fixed 285.66 x 191.16 um die, as the specification derives it under Floorplan. Commit 780026c mended two defects of the RTL that release 1.0 (commit d646ccf) was laid out from: an accepted doorbell held its guest out of the dispatch pick, so the peak rate could fall to 1,998 commands a kcycle while guests topped up their rings, and a core reset changed the register ring's held response word while the ring node could be loading it. The mended RTL is laid out again from synthesis (run mend-1). Sign-off run F3 failed that layout's faster revision on the static IR drop, and commit 5945d54 changed the power grid to remove the cause (run grid-3): the core straps now reach 1 um from each macro's top and bottom edges. Both revisions were then routed again with that grid (run grid-4). On that build the base was signed off by sign-off run **S8** (SIGNOFF PASS, flow of commit 734fb99), and the faster revision's sign-off run **F4** (flow of commit d7c92c6) passed every measured item, its IR drop included (VSS 1.81%), and ended SIGNOFF FAIL only on the pending row of F3's IR miss, under which nothing failed; that row is removed. That build is gone. Run rebuild-1 builds both revisions again from a clean checkout of commit 6a60f36: the base came back to its final views with the netlist, placed DEF and layout pictures byte for byte and every slack, hold, cell and violation count that run grid-4 recorded (its count of ECO swaps aside, runs/rebuild-1.rst), but no sign-off run has been made on the rebuild and the faster revision's rounds have not run on it. So S8 signs off the base's layout of run grid-4, which the rebuild reproduces in every figure compared, not the rebuilt database itself, and **`linen_cfe_fast` is not signed off**. Release 1.0 at d646ccf is the last release and holds the unmended RTL, with both defects; no release of the mended RTL is made yet.

A third level, `linen_cfe_g64`, is the same RTL with all 64 guests, behind a top of its own, in its own 295.38 x 197.64 um outline at the base clock. It is built from a patched copy of the sources (`make g64-src`), so no file of the 48-guest levels changes for it. Its passes so far were all made from the unmended RTL: the third (run g64-3, sign-off run G2 at 7e19ed3) gives the table's column; a fourth made every route of its global route stage resistance aware (run g64-4, commit 8fe6dc5), and in run release-2 that pass reached its final views with setup at SS +4.3 ps in the flow's view, and its sign-off run G3 ended SIGNOFF FAIL only on pending rows with nothing left under them; that run's figures were not committed and its build is gone (runs/release-2.rst). It is not signed off. On the mended RTL with the new grid, `make signoff` at commit 4711636 stopped in its third part, in the derivative's ECO stage, at the placement check after the legalization of the ECO's changes (DPL-0033), as reported from two machines. Run g64-6 (runs/g64-6.rst) reached that stage on a scratch copy of the derivative's database after two detailed-route passes and found the cause: the resizer's threshold swap sequence also sized 17 of its 167 chosen cells up, and the stage applied that list as if every change kept its footprint, so six widened cells were locked in place over their neighbours. The swap step now undoes each change of footprint, as the faster revision's rounds already did, and the list's application refuses one (tests/eco_swap_fit.tcl, in `make ci`). On the same scratch database with the mend, the swap step undid the 17 changes and listed 156 threshold swaps, and the ECO stage passed its placement check and wrote its database (12 new cells, 62 changed, setup at SS -26.5 ps and hold +13.6 / +5.2 ps at SS / FF on its mixed extraction and estimate). No `make signoff` has run with the mend, so the derivative has no finished layout of the mended RTL. It has no sign-off of the mended RTL, so the table's column and the derivative's bullets below are of the unmended RTL. CI holds the 48-guest netlist and placed DEF to the checksums of commit 5945d54's build (signoff/linen_cfe.release.sha256).

![linen_cfe (mended RTL), the final database of run grid-4 that sign-off S8 signs off: guest state orange, retire blue, lookup red, command buffers green, fetch light blue, register ring olive, trap violet, dispatch yellow; macros white, keep-out dark red](doc/layout_routed.png)

The picture is the base's final database of run grid-4 (mended RTL, new grid, the database that S8 signs off), and doc/layout_placed.png its placed database, both drawn by `make pictures`. The faster revision differs from it in 332 cells and the nets that its round 2 routed again, which the picture does not resolve. The derivative's pictures (`make g64-pictures`, doc/layout_g64_placed.png and doc/layout_g64_routed.png) are of its runs g64-2 and g64-3, on the unmended RTL.

## Targets and results

The two 48-guest columns are of the mended RTL with the grid of commit 5945d54 (run grid-4). The base's comes from sign-off run **S8**, `make signoff-base SIGNOFF_ARGS=--record` on the build of the flow of commit 734fb99: **SIGNOFF PASS** for `linen_cfe`, 28 groups passed, and the project's own checks passed (the latency check, check_cells, check_clock, scan_flush). The faster revision's comes from sign-off run **F4**, `make signoff-fast SIGNOFF_ARGS=--record` on the same build after its rounds, with the flow of commit d7c92c6: **SIGNOFF FAIL** for `linen_cfe_fast`, 28 groups passed, failed ir, and only on `pending/drop/VSS`: nothing failed under F3's pending row, since the drop is now 1.81% on VSS and 1.90% on VDD. The row is removed; F4 is not a sign-off, and the next `make signoff-fast` is. The build that S8 and F4 judged is gone; run rebuild-1 (runs/rebuild-1.rst) built the base again to its final views with the same slack, hold, cell and violation counts and has run neither sign-off. The project's own checks passed (check_cells, check_clock, scan_flush, and the ECO budget: 332 of 4,270 cells). runs/signoff.csv holds S8's and F4's figures, runs/grid-4.rst their report lines, the base's stages and the faster revision's rounds; S7 and F3, of the old grid, are in runs/mend-1.rst. SRAM timing rests on typical-only Liberty with a 10% derate, so every timing figure that touches an SRAM is an estimate.

The 64-guest column is of the RTL before commit 780026c, from sign-off run **G2**, `make g64-signoff SIGNOFF_ARGS=--record` at commit 7e19ed3 on the third pass of `linen_cfe_g64` (run g64-3: global route stage of attempt J, detailed route, ECO stages and final stage in the project's build folder): **SIGNOFF FAIL**, 23 groups passed, failed slack, grid, ir, clocks and electrical. Clocks and electrical failed only on pending rows with nothing left under them, which are now removed. The misses that remain are listed in signoff/pending with their figures and causes (bold in the table). `make g64-signoff`'s own checks passed: the latency check, check_cells, check_clock and scan_flush. Release 1.0's figures of both 48-guest revisions, from sign-off run R1, are in runs/release-1.rst. Sign-off run names (S1 to S8, F1 to F4, R1, R2, G1, G2) are not the case names of the design review.

| target | limit | base, 925.9 ps (S8, mended RTL, new grid) | fast, 888.9 ps (F4, mended RTL, new grid) | 64 guests, 925.9 ps (G2, third pass, unmended RTL) |
|---|---|---|---|---|
| setup at SS, func, extracted | no negative slack | +17.5 ps (`cmd_ready` to `u_retire/cmd_guest[2]`) | +11.4 ps (`cmd_ready` to `u_retire/cmd_guest[3]`) | **-110.4 ps**, 286 endpoints, all but five behind `cmd_ready` (`cmd_ready` to `u_retire/cmd_guest[0]`) |
| setup at TT / FF | no negative slack | +123.5 / +180.7 ps | +110.5 / +157.9 ps | **-11.7 ps** (5 endpoints, `cmd_ready`) / +39.4 ps |
| setup in shift, SS | no negative slack | +4,306.8 ps | +4,317.7 ps | +4,288.8 ps |
| hold at SS / FF, both modes | no negative slack | +7.8 / +4.5 ps | +4.2 / +5.0 ps | +15.9 / +7.6 ps (TT +13.4 ps) |
| slew and capacitance | Liberty limits (320 ps, 23.04 fF) | 0 over (worst 318.5 ps, 16.6 fF) | 0 over (worst 318.8 ps, 16.6 fF) | 0 over (worst 316.6 ps); capacitance 0 over |
| port registers near the mean clock arrival | 5% of the period (46.3 / 44.4 ps) | 32.0 ps, 0 of 794 over | 32.2 ps, 0 of 794 over | 38.9 ps, 0 of 812 over |
| clock slew at the registers | 60 ps at typical | 35.4 ps | 35.4 ps | 30.9 ps at SS (scripts/check_clock.py) |
| static IR drop, VDD / VSS | 2% per rail, fed every 50 um on M9 | 1.84% / 1.75% | 1.90% / 1.81% (the group failed only on its stale pending row, now removed) | **not measured**: the run stopped on 247 clock delay cells whose supply pins are on no net, and the grid group fails on their 494 pins |
| power at the workload, TT | reported | 142.4 mW (115.3 mW in the macros, from the kit's Liberty) | 146.7 mW (119.0 mW in the macros) | 144.5 mW |
| detailed routing, DRC, LVS | no violation, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| equivalence, netlist against RTL, structure, crossings | pass | pass | pass | pass (the rtl group's two constant registers under `[[retimed]]`) |
| frozen against the base, touched cells | keep logic, ports, pins, pin order, outline, clock tree; 5% of 85,414 | not applicable | pass; 64 added, 242 resized, 26 moved: 332 (0.39% of 85,414); every round proved equivalent (runs/grid-4.rst) | not applicable |
| gate-level bench on both netlists | pass | 24 of 24 | 24 of 24 | 24 of 24 |
| peak / one-bank throughput | 2,000 / 1,000 commands a kcycle | 2,000 / 1,000 | 2,000 / 1,000 | 2,000 / 1,000 |
| buffer read to pins | 8 cycles | 6 validated, 8 trapped (`make bench-latency`, in S8's `make signoff-base`) | the same RTL | 6 validated, 8 trapped (`make bench-latency SIM_DESIGN=design_g64.json`) |
| mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| coverage | 90% of lines and branches | 99.2% / 98.4% | 99.2% / 98.4% | 99.6% / 99.0% |
| scan chain flush (scripts/scan_flush.py) | every chain shifts | pass, 16 chains | pass, 16 chains | pass, 16 chains (chain 15: the 430 rr_clk flops; core chains 1,157 or 1,158) |
| SLVT share (scripts/check_cells.py) | 25% in the base, 35% | 13.47% | 13.68% | 14.61% |
| utilization (scripts/check_cells.py) | 70% at most | 53.1% | 53.1% | 54.0% |
| outline | 285.66 x 191.16 um (goal 54,330 to 54,880 um2) | 54,606.8 um2 | 54,606.8 um2 | 58,378.9 um2, 295.38 x 197.64 um (goal 58,087 to 58,671 um2) |
| cells | about 50,000 (ceiling 100,000) | 69,228 synthesized, 85,414 final | 85,478 | 80,832 synthesized, 101,955 final (ceiling 162,000) |
| register insertion spread at SS (scripts/check_clock.py) | 60 ps, a plan figure, not a sign-off bar | 92.3 ps | 92.4 ps | 70.0 ps |

The guest count was set to 48, the lowest the specification allows, because the first synthesis gave 72,903 cells at 64 guests and 60,979 at 48 (`make rtl-cells`). The guest state costs about 560 cells a guest, mostly in its 48-way read selects. Flat timing across a hierarchy does not apply, because the block is flat.

## Release

**Version 1.0** is commit **d646ccf** (run release-1, runs/release-1.rst, sign-off runs R1 and R2). It holds the two RTL defects that commit 780026c mends, and its figures are no longer the table's. Release 1.1 (run release-2, at 8fe6dc5) was never finished and will not be, since the RTL has changed; the next release is to be made from the mended RTL, on a clean rebuild, after the derivative's new pass. The bullets below are release 1.0's run.

- A clean checkout of d646ccf with an empty build folder ran `make signoff SIGNOFF_ARGS="--record --release"`. make rebuilt both revisions from synthesis to their final views in 195 minutes at 8 threads, the base's two ECO rounds and the faster revision's four rounds included. Every database, netlist and DEF came out byte for byte as in the incremental builds that S6 and F2 had judged; the GDS and SPEF files differ only in their date stamps.
- When make reached its sign-off part, a script stopped it and ran both revisions' parts side by side, as `make -j2 signoff-base signoff-fast` with the same arguments. The project's own checks passed in both parts, and the command stopped both on `SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`: it takes `--record` and `--release` only in separate runs.
- R1: `make -j2 signoff-base signoff-fast SIGNOFF_ARGS=--record` in the same checkout: SIGNOFF PASS for both revisions, every own check passed, ECO budget 283 of 4,245 cells. It wrote runs/signoff.csv with the same content as the committed file.
- R2: `signoff run --release` on both configurations, each into its own folder (the command lines of the new `make release` target, run by hand side by side, 21:14 to 21:58): **SIGNOFF PASS** for `linen_cfe` (28 groups passed, the record check among them) and for `linen_cfe_fast` (29 groups passed). The lock check was not applicable in either, since the clean checkout had no lock folder beside it to compare with; the committed limits files were used as they are.
- `make handoff` built every hand-off view of both revisions from the same checkout (16 minutes at 2 threads, every written SDC read back in a plain OpenSTA session; each file the same size as in run handoff-1).
- The next release run will be made in a clean clone placed beside this checkout, so that sign-off's lock check finds the locked limits to compare with, and `make release` will be run as a make target, which R2 did not do.

## What is closed and what is open

Closed: the specification and interface (doc/), the design review table, both Murphi models (`make model`), the full RTL with all 22 macros, the fixed outline, the testbench with its runs and the buffer-to-pin latency measurement, the mutant and coverage bars, the four-state run, lint, the sign-off of the base of the mended RTL with the new grid (S8, run grid-4; its build is gone, and run rebuild-1 reproduced it to the final views without a new sign-off run), the faster revision's ECO rounds on that base (run grid-4, each round proved equivalent and within its frozen keeps) and its sign-off run F4 in every measured item, release 1.0's sign-off of the unmended RTL on a clean rebuild (R1, every group) and release 1.0 itself (R2), the reset cases in scan mode (`reset_both`), the random-start resets over forty seeds (`make reset-sweep`, runs/reset-1.rst), the hand-off views of both revisions (`make handoff`, doc/integration.rst) and the derivative's hand-off target (`make handoff-g64`, tried on its first pass's views, run g64-2), and for `linen_cfe_g64` its top and configuration, the outline derived at its first synthesis, the bench at 64 guests (G1 and G2: bench, gatesim 24 of 24, coverage 99.6% / 99.0%, mutants 30 of 30 and 20 of 20), the derivative's hold, slew and port register bound (G2), the trap queue filled by all 64 guests, the random-start sweep at both counts, and CI's check that the 48-guest netlist and placed DEF keep their recorded checksums (seen to fail on a netlist synthesized with one changed RTL parameter, run g64-1, and on the mended RTL's build against release 1.0's record, run mend-1), the two RTL mends of commit 780026c with their bench checks (the peak run's 40 windows under doorbell top-ups and reset_core's core reset stepped across a read's answer, each failing on the RTL before it; run mend-1), the interface and specification corrections that followed them, and the document corrections of commit 38912be (commands in the lanes at a stop, NOT_READY among the register answers, the supply bound in design review R4).

Open:
- **`linen_cfe_fast` is not signed off.** Its sign-off run F4 on the new grid passed every measured item (IR drop VDD 1.90%, VSS 1.81%, against F3's 2.0041% on VSS) and failed only on the pending row that F3's miss had left, which the command asks to remove once nothing fails under it. The row is removed, and the build that F4 judged is gone. Run rebuild-1 built the base again from a clean checkout to its final views (5 h 15 min at 8 threads, with run grid-4's slack, hold, cell and violation counts); the faster revision's four rounds (about 3 h, two ECO routes of about an hour each among them) were started on it and have not ended. Neither revision's sign-off has run on the rebuild: the base's takes about 75 minutes and the faster revision's about 95. The cause of F3's miss was the grid: the first row above the command buffers had its VSS rail 7 nm beyond the 2 um macro halo, too close for a strap's cut; commit 5945d54 keeps a 1 um halo above and below each macro (runs/grid-3.rst), and the worst VSS point moved to `clkbuf_sram_2` (S8: 1.75%, F4: 1.81%).
- The derivative is laid out from the mended RTL, with the new grid, through its global route stage (runs g64-5 and g64-6, each from an empty build folder: the stage took 2 h 21 and 2 h 13 min at 8 threads and ended both times at setup SS -13.7 ps, hold FF +2.1 ps and a register spread of 67.6 ps on its estimate, with 89 clock delay cells and no gcell over capacity). Its detailed route had 35,805 violations after the first pass and 6,798 after the second at both 6 and 12 threads; a full route at the pinned 6 threads takes longer than was left in either run, so the build's detailed route, the ECO stages and the sign-off run have not run on the mended RTL, and `linen_cfe_g64` has no sign-off of it. `make signoff`'s third part failed at 4711636 in the derivative's ECO stage (DPL-0033): run g64-6 reproduced the failure on a scratch copy of the two-pass route (six cells, each beside a cell that the swap list had sized up) and commit 65822a9 mends it in the swap step and the list's application. With the mend the stage passed its check on that database (156 threshold swaps, 12 new cells); the ECO route, fix round, final views and sign-off have not run after it. A clean `make signoff` with the mend has not run: the base alone took 5 h 15 min to its final views in run rebuild-1, and the derivative's stages to its global route 2 h 44 min in run g64-6, with both detailed routes and the ECO routes taking the machine's memory one at a time, so the whole target does not fit in the hours that a run here has. No release of the mended RTL is made. The peak and one-bank rates, the 6 and 8 cycles from buffer read to pins, the 9 cycles from doorbell to read on an idle block and the status read are unchanged in `make sim` on the mended RTL, at 48 and 64 guests.
- The bench's twelve runs now take about 48 s together in `make sim` at 48 guests (43 s before the two checks) and 60 s at 64 guests (`make sim SIM_DESIGN=design_g64.json`, 12 of 12 passed, run mend-1), over the 40 s that the sign-off command asks for; sign-off's note says so. The peak run's check rests on a phase step that makes the doorbell bursts meet the pick at every phase, and only two of its 40 windows lost a cycle before the mend. The held-response check runs only in the `make sim` build, since sign-off's bench cannot look inside the design, so sign-off's reset_core run checks the answers at the ports alone, which were legal before the mend too.
- Release 1.0's third fast round, one flop swap named for a path of the old layout, is not run by the make of this tree; it is kept as eco/release-1.0/fast_3_swap.tcl and runs at commit d646ccf. Round 4 of this tree chooses its flop swaps on its input database (eco/fast_flop_swap.tcl).
- `linen_cfe_g64` is not signed off. Its third pass (run g64-3, sign-off run G2) misses setup at SS by 110.4 ps on 286 endpoints and at TT by 11.7 ps on 5, and its grid and IR groups fail on 247 clock delay cells whose supply pins are on no net. Hold at every corner, slew, capacitance, the port register bound, DRC, LVS, the rtl group and the function groups pass. The first pass (G1) had missed setup by 92.2 ps, hold at FF by 21.2 ps, slew on 185 pins and the port register bound by 33 ps. Release 1.1 is not made.
- The delay cells that the global route stage adds to balance the clock were made in the database with no `global_connect` after them, so G2's grid check found their 494 supply pins on no net and the IR run could not count their current. LVS passed, since their supply pins abut the rails. The stage now connects them, and the database has not been built again with it, so the derivative's IR drop on this pass is not measured.
- The derivative's clock: top-tree nets detour in the guest band, whose horizontal layers are nearly full, up to 5.2 times their half-perimeter, and every whole route gives other detours (spreads of 126.4 to 158.8 ps on the estimate). The global route stage now balances the branches on its last whole route (126.4 to 37.5 ps in run g64-3's attempt J) and routes only incrementally after that. On G2's routed wires the spread is 70.0 ps at SS (G1: 128.4 ps), over the plan's 60 ps, and the worst port register is 38.9 ps from the mean, within the 46.3 ps bound.
- The derivative's command output path is its one real setup miss: `cmd_ready` has 370.4 ps of input delay and reaches the hold selects of 270 `cmd_` registers and the output queue's counters, placed 210 to 280 um west of the pin, through two long wires of 237 ps (G2). Every global route order of run g64-3 left it between -92 and -164 ps on the estimate. Held beside their pins, the registers pulled the queue's wide read selects across the guest band, and the design did not route (run g64-2). A skid stage in the derivative's top, written and run on the 64-guest bench in a scratch copy, passed only with bench counters allowed to run four commands ahead and left the interface's ownership-write barrier open for commands held in it, so it was not taken (runs/g64-3.rst). What is left is a stage that tells `u_cfe` when it is empty, which changes `linen_cfe`'s ports and the 48-guest netlist, or the output queue and the `cmd_` registers placed against the east edge together, as the plan draws them. Run g64-4 tried both remaining kinds of fix at global route: the output queue's storage held at the east edge (attempt K) pulled all of retire east and the guest state west, and its first route was stopped in rip-up round 19; resistance-aware routes (attempt L) end the stage with the path at +0.9 ps on the estimate (`cmd_guest[6]`), the layers of its long nets being the cause that G2's routes show (runs/g64-4.rst).
- Memory of the detailed route: run g64-3's derivative route ran at 8 threads (peaks of 46.9 GB in the detailed route and 47.8 GB in the ECO route), because the back-end stage rule expanded its lock and thread count when make defined it (fixed in 7e19ed3). In run release-2 the derivative's detailed route at its pinned 6 threads peaked at 46.0 GB and took 86 minutes, and the machine's memory in use peaked at 46.7 GB of 48.3 GB, with no swap used; the base's route at 8 threads peaked at 40.7 GB in 46 minutes. A scratch route at 6 threads grew its memory along the same curve as the 8-thread one, so the thread count sets the route's time, not its memory, and limiting glibc's allocator arenas to two made pin access about ten times slower (runs/release-2.rst). The detailed routes take the machine alone (a lock in build/), so no sign-off run fits beside them on a machine of 48 GB; the whole run's wall time is not measured yet. In run rebuild-1 the base took 5 h 15 min from an empty build folder to its final views at 8 threads, with its detailed route (2 h 03 min of routing, peak 40.9 GB) and its two ECO routes (1 h 05 min and 32 min of routing) alone on the machine.
- In the derivative's rtl run, `doorbell_dropped` rests on the `[[retimed]]` entry and never changed in the command's 20,000 random cycles, and 94 compare points in that run and 98 in G2 (the command buffer read addresses among them) rest on those cycles rather than a proof. Removing the two constant registers from the RTL at 64 guests changed the 48-guest netlist in both forms tried (a generate block, and a parameter-guarded assignment), so the RTL is unchanged.
- Setup at 888.9 ps passes by 11.4 ps at SS in F4 (F3: +12.0 ps; release 1.0: +1.6 ps), on `cmd_ready` to `u_retire/cmd_guest[3]`, which the flow reads at +6.5 ps. The SDC counts port budgets from the register nearest the mean clock arrival, picked while the SDC is read, and sign-off and the flow pick different registers: in S8 sign-off read the base's `cmd_ready` path 8.1 ps better than the flow, and in F1 it read every input path 17.2 ps worse. Round 3 asks every path for 30 ps in the flow's view and round 4 for 10 ps to cover that, but `cmd_ready`'s paths are SLVT from end to end, their capturing flops too, and round 4 ended 3.5 ps short of its target (runs/grid-4.rst). The cause is where the output queue's hold enable stands: beside the queue at x = 110 to 119 um, while the `cmd_` registers it selects stand at x = 264 um, so the path from the pin runs about 330 um of wire. The base passes by 17.5 ps at SS on the same path (S8).
- The register insertion spread at SS is 92.3 ps on the base's routed wires of run grid-4 (84.5 ps in run mend-1, 91.4 ps in release 1.0) against the plan's 60 ps (a plan figure, not a sign-off bar). The tree stage balances it to 39.7 ps, and the routes in the crowded guest rows move late branches by up to 50 ps (runs/cts-2.rst, runs/cts-3.rst).
- Mutant 13 survives in both revisions' sign-off runs: guest 12's clock gate test enable inverted. The registers behind that gate only load values that they already hold when the gate opens, so no run at the ports tells it apart. The `make sim` build now checks in `reset_both` that every clock gate passes each edge while `scan_en` is high, and that check fails on this mutant, but sign-off's bench cannot look inside the design. On the netlist, scripts/scan_flush.py would see the missing shift clocks.
- The IR figures rest on each macro's power from the kit's Liberty (115 mW in all at the workload) with the specification's `macro_mw` figure added to each instance (24.8 mW in all), as the power section of the sign-off command's layout help states, where the specification assumes the 24.8 mW alone. The drop is therefore on the safe side.
- The worst slew in the base is 318.5 ps at SS on a cell input in the guest rows (`u_guest/_34281_/A2`), 1.5 ps under the limit (S8; the same pin, 318.8 ps, in F4).
- Each ECO route visits the whole block in its first two passes, however few nets are open, so every ECO route takes about an hour: in run grid-4 the base's ECO route took 54 minutes (0 violations), the fix round's route for one hold delay cell 28 minutes, and the faster revision's two round-2 routes 52 and 54 minutes. In run mend-1 the base's ECO route left 44 violations at pins of clock trunk nets with the tree's double-spacing rule, which the first route narrows at pins and the ECO route did not; the ECO stage now takes that rule off the 33 trunk nets before its route (commit 734fb99), and run grid-4's ECO route ended with 0. The fix round still adds a delay cell where the ECO route's extraction reads hold under 5 ps (+0.7 ps at SS in run grid-4, `scan_in[11]`), which costs that second route. The faster revision's sizing reads its rerouted paths on the global route's estimate, and the extraction read them 10.7 ps lower in run mend-1 and 23 ps lower on `cmd_ready`'s paths in run grid-4, so its round 2 now sizes a second time on the first route's extraction.

## Using the repository

The test command is `make ci`, which `.ci/run` calls after checking its tools. It runs sign-off's function checks of `linen_cfe` (lock, design, bench, mutants, coverage) and of `linen_cfe_g64` (lock, design, bench; its mutants and coverage run in `make g64-function`), the flows of both levels through placement side by side with their floorplan and scan checks and `signoff run --early`, the comparison of the 48-guest netlist and placed DEF with their recorded checksums (signoff/linen_cfe.release.sha256, written by `scripts/release_sums.py --write` from the build of commit 5945d54, whose grid changed the placed DEF), the reference model's tests, the ECO budget script's self-test, the ECO stage's swap list test on a four-cell case (tests/eco_swap_fit.tcl), the four-state run, the buffer-to-pin latency check and lint, and ends with a pass and fail tally. On a clean clone with an empty HOME it took 13 minutes at d63f2ff (6 passed, 0 failed), 17 minutes at d50cbd7 (7 passed, 0 failed) while a sign-off run shared the machine, 13 minutes at 023ac5a (7 passed, 0 failed), 15 minutes at 709353e, the release's records on top of d646ccf (7 passed, 0 failed), 21 minutes at 9b44a00 with both levels' steps (10 passed, 0 failed) while sign-off run G1 shared the machine, 19 minutes at b45818e (10 passed, 0 failed) while a sign-off check of the derivative shared it, 13 minutes at 7e19ed3 (10 passed, 0 failed) while sign-off run G2 shared the machine, 12 minutes at 563934d (10 passed, 0 failed), 30 minutes at 761c22b (10 passed, 0 failed) while sign-off run F3 shared the machine, and 29 minutes at 88a2398 (10 passed, 0 failed) while the base's detailed route shared it.

| target | what it does |
|---|---|
| `make sim` | the bench, one Verilator build and every run of design.json |
| `make reset-sweep` | twenty seeds of each random-start run (reset_both, reset_steps) against the bench of `SIM_DESIGN` (default design.json), a line per seed and a tally |
| `make bench-latency` | peak and traps runs, buffer read to pins at most 8 cycles |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi models, protocol and ownership-write barrier (Rumur, outside CI) |
| `make flow-place`, `make flow-report` | synthesis, floorplan, power grid, scan, placement, timing at both periods |
| `make final` | clock tree, repair, routing, the timing ECO on the routed database (threshold swaps, then buffers with only their nets routed again; the clock trunks' non-default rule is taken off before that route), the fix round after that route (flow/eco_fix.tcl: the nets that its violations name routed again, hold repair), GDS |
| `make final-888` | the routed base timed at the fast revision's 888.9 ps, with its failing endpoints counted |
| `make fast` | the faster revision: four ECO rounds on the base's final database (threshold swaps; sizes and buffers with only their nets routed again, twice, the second time on the first route's extraction; threshold swaps for 30 ps of margin on those wires; SLVT twins for the flops of the paths still under 10 ps, ending short of that where an input path has no LVT flop left), then its final views |
| `make signoff` | every level, in two parts side by side: the 48-guest revisions (`make signoff-base`: the IR feed points, the latency check, the back end's own checks and the whole sign-off command; then `make signoff-fast`: the same checks on the fast views with the 35% SLVT cap, its own sign-off configuration and the 5% ECO budget) and `make g64-signoff`. Each part runs even when one before it fails. A detailed route takes the machine alone, every other back-end stage and sign-off run shares it (a lock in build/), and sign-off runs go one at a time. `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make release` | the sign-off command with its release bars on all three levels, each into its own folder under build/release/; run after `make signoff SIGNOFF_ARGS=--record`, since a release run compares its figures with runs/signoff.csv and the command takes `--record` and `--release` only in separate runs |
| `make handoff` | the hand-off views of both revisions and of the derivative into build/handoff/ (doc/integration.rst) |
| `make pictures` | the layout pictures from the placed and routed databases |
| `make g64-src` | lays out the derivative's copy of the sources in build/g64/src, with g64/linen_cfe_g64.patch applied |
| `make g64-synth`, `make g64-report`, `make g64-final` | the derivative's synthesis, placement with its timing at both periods, and back end to GDS, in the copy |
| `make g64-cells` | cells a unit at 64 guests, as `make rtl-cells` counts them; `scripts/unit_cells.py` compares two synthesis reports unit by unit |
| `make g64-function` | the derivative's function groups of sign-off, mutants and coverage included (outside CI) |
| `make g64-signoff` | the derivative's latency check, the back end's own checks in the copy and the whole sign-off command; also the third part of `make signoff` |
| `make g64-pictures` | the derivative's layout pictures (doc/layout_g64_placed.png, doc/layout_g64_routed.png) |
| `make reset-sweep SIM_DESIGN=design_g64.json` | the forty random-start seeds against the 64-guest bench |

Tools the project needs: `signoff` (the sign-off command of this machine, which is the project's sign-off: only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and Rumur for `make model` (installed from Debian by the make target).

## Layout of the repository

rtl/ holds one module per file (rtl/linen_cfe_g64.sv is the derivative's top), rtl/models/ our SRAM models, tb/ the testbench, model/ the Python reference model and model/murphi/ the protocol model, tests/cases/ the case files that the model generates, constraints/ the SDC for both modes, flow/ the flow's Tcl stages, scripts/ the project's own checks, signoff/ the sign-off configuration and its locked limits, doc/ the specification, interface, review and integration notes, runs/ the run table and records, and g64/ the derivative's patch to the flow and its checks.
