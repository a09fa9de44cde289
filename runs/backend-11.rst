Run backend-11: timing ECO and grid rebuild on backend-10's routed database
==========================================================================

Commit: the flow of this record's commit (flow/eco.tcl, flow/eco_route.tcl
and mk/backend.mk, new), on backend-10's 10_route.odb. Threads: 8.

Why
---

The whole sign-off run on backend-10 (runs/backend-10.rst) failed in
five groups: setup at SS (-95.8 ps), slew and capacitance (796 pins over
320 ps at SS), the skew of one port register (56.3 ps against 46.3), static
IR drop (17.6% on VDD against 2%) and one routing violation where two RAMs
abut. The first four are taken on here, on the routed database; the last
needs a gap between the macros, which only a new floorplan gives.

Stage 11_eco (flow/eco.tcl)
---------------------------

1. Parasitics of the routed wires: one extraction, read back for each
   corner, after a global-route estimate that the repair falls back on for
   the nets that it changes. The stage's own timing equals sign-off's::

     slow setup_wns -95.8   slow setup_tns -6699.1
     slow hold_wns 0.6      fast hold_wns 2.6

2. Port register leaf. ``u_fetch/r_data_q[7]`` lies -56.3 ps from the mean
   clock arrival of 382.8 ps at SS, so it gets a BUFx2 of its own in front
   of its clock pin (``eco_port_leaf10665``; insert_buffer names it).
   insert_buffer stopped with a floating-point fault in the detailed
   placer (dpl::Opendp::pointOffMacro) until one legalization with every
   cell locked had set the placer's grid up; that legalization moved no
   cell (total displacement 0.0 um).
3. repair_design with 10% margins: 321 slew and 2 capacitance violations
   found, 588 buffers in 322 nets, 4 cells resized.
4. repair_timing -setup with 37 ps of margin on the extracted wires: from
   -81.0 ps (after step 3) to +28.9 ps, 49 buffers, 152 cells resized, 12
   pin swaps; 3 endpoints stay inside the margin. Hold repair at 15 ps with
   the HB delay cells: 57 buffers, +15.0 ps.
5. Only new and resized cells are legalized (the others locked); 1,146 new
   instances, 2,364 nets touched; incremental global route.

The first try routed only the touched nets: with the other 83,664 nets'
wires in place, the detailed router's first pass counted 2,537,462
violations at 60% and 3,528,648 at 80%, after 17 minutes at 40 GB, where
backend-10's whole first route had counted 25,459 after its first pass. It
was stopped. The stage now takes the wires off every signal net and keeps
the global routes, and the next stage routes the whole block again.

6. Power grid rebuilt (below), then a full global route with the settings
   of flow/global_route.tcl::

     M2  47.15%   M3  42.33%   M4  47.44%   M5  22.13%   M6  29.21%   M7  4.66%
     no overflow

   The estimate on the new global routes reads -51.3 ps at SS (TNS
   -602.1 ps; u_guest/g_guest[29].dispatch_blocked_q through the dispatch
   pick to the guests' dispatch_slot_q, whose flop drives 27.8 fF at 264 ps
   of slew on the estimate) and -0.1 ps of hold at FF. On backend-9 the same
   estimate was 96 ps optimistic against the extraction on other paths; the
   routed extraction decides.

Stage 12_eco_route (flow/eco_route.tcl)
---------------------------------------

The whole block routed again from the new global routes, with the
settings of flow/route.tcl, in 70 minutes at 8 threads (peak 37.9 GB)::

  pass    0      1     2     3   4   5   6   7   8   9   10
  left    26245  3618  2719  57  9   6   6   1   1   1   1

The one violation left is backend-10's: M4 spacing at (34.29, 58.70) um
between the ring-table RAM's obstruction and the trap RAM's rd_out[0] wire.
check_antennas found no violation.

The stage's own timing on a fresh extraction, read once for each corner::

  slow setup_wns -98.9   slow setup_tns -4694.4
  slow hold_wns 20.9
  fast setup_wns 143.4
  fast hold_wns -4.1     fast hold_tns -4.1
  cells 85436 lvt 72704 slvt 12732 slvt_share 14.90%

  -98.9  u_guest/status_select[4] -> u_guest/status_word[6]
  -59.3  u_guest/status_select[17] -> u_guest/status_word[11]
  -56.0  u_guest/g_guest[29].dispatch_blocked_q -> u_guest/g_guest[12].dispatch_slot_q[2]
  hold at FF: -4.1  u_guest/fetch_two[11] -> u_guest/g_guest[11].occupancy_q[0]
         (launch clock 230.4 ps, capture 288.7 ps)

scripts/check_clock.py passes on the stage's clock facts: the port
register now lies within its limit.

Reading: the repair reached +28.9 ps on backend-10's wires, but the whole
block was then routed again, and the new wires of the same nets undid it.
The worst path still runs through four buffers with ten loads each
(20 to 41 fF, 99 to 157 ps a stage at SS), and its capture flop is clocked
88 ps before its launch flop. The clock nets were routed again too, which
moved the skew between gated branches, and hold at FF now misses by 4.1 ps
where the repair had left +15 ps. A repair on one set of wires holds only
if those wires stay: the next round has to route only the nets that it
touches, which this router did not do here, or repair on the new wires
after a route and before the last one.

Whole sign-off run S2
---------------------

``make signoff SIGNOFF_ARGS=--record`` at commit e30f2c3 with backend-11's
final database: the finish stage, the feed points from the new M9 straps,
``make bench-latency`` (6 cycles validated, 8 trapped: pass),
backend-checks (check_cells PASS: SLVT 14.90%, utilization 52.6%;
check_clock PASS: every port register within its limit, worst -38.1 ps
at SS; scan_flush PASS on 16 chains), then ``signoff run -j 8 --record``
in 40 minutes. It wrote runs/signoff.csv. Verdict::

  SIGNOFF FAIL linen_cfe (not signed off): 21 passed; failed: routing, drc,
  lvs, slack, clocks, electrical; open: ir; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

The worst path of each mode and corner (the shift mode's scan clock runs
at 10 ns)::

  mode  corner  setup       worst setup path                                   hold     worst hold path
  func  SS      -98.9 ps    u_guest/status_select[4] -> u_guest/status_word[6] +20.9 ps u_guest/fetch_two[11] -> u_guest/g_guest[11].occupancy_q[0]
  func  TT      +89.2 ps    cmd_ready -> u_retire/cmd_data[142]                +4.7 ps  the same
  func  FF      +146.2 ps   cmd_ready -> u_retire/cmd_data[142]                -4.1 ps  the same
  shift SS      +4310.5 ps  axi_rdata[11] -> u_fetch/r_data_q[11]              +20.9 ps the same
  shift TT      +4409.9 ps  axi_arready -> u_fetch/g_queue[1].u_gate/u_icg     +4.7 ps  the same
  shift FF      +4462.2 ps  axi_arready -> u_fetch/g_queue[1].u_gate/u_icg     -4.1 ps  the same

The failed items::

  slack       setup/func/SS -98.9 ps, 275 of 33,127 endpoints, -3.291 ns in all
              hold/func/FF and hold/shift/FF -4.1 ps, 1 endpoint
  electrical  slew at SS 262 pins over 320 ps (worst 432 ps), TT 14, FF 5, both modes;
              capacitance met
  clocks      slew/func/TT and slew/shift/TT: 13 of 15,426 clock pins over 60 ps,
              worst 83.3 ps at u_guest/g_guest[5].enabled_q; port skew met
  ir          drop/VDD 2.43% (17 mV at u_cmdbuf/g_bank[0].u_lo), drop/VSS 2.31%
  routing     17 rule items: Min_Area/M2 28,873, Corner_Spacing M2 811, M3 6,621,
              M4 3,004, M5 514, M6 22, M7 2, end-of-line rules on M3 and M4,
              Metal_Spacing M3 4 and M4 1 (the abutting RAMs)
  drc         gds/wires (209 shapes of the database missing from the GDS),
              V1.M2.EN.2 28,611, M3.S.6 2,420, M2.S.6 382, V1.S.3 36, M2.S.2 1
  lvs         gds/wires, the same 209 shapes

Passed: lock, placement, size, structure, design, grid, equiv,
crossings, bench, parasitics, corners, coverage, macros, power
(139.8 mW), rtl, gatesim (22 of 22), exceptions, constrained, sdc,
mutants (survivor 25 again), goals.

The routing, DRC and LVS findings other than the abutting RAMs do not
come from the router: its own count was 1. Sign-off's export of the
database (layout/final.def) holds no patch rectangle in its NETS section,
where S1's held 157,389. flow/eco_route.tcl saved the database after the
extraction, while flow/route.tcl and the finish stage save first, and the
finish stage's own notes say that the extraction takes the router's
patches out of the database. Commit 8e3c8d0 moves the save ahead of the
extraction; the stage runs again from the same 11_eco database.

Power grid experiments
----------------------

Each variant rebuilt the VDD and VSS grid on a copy of backend-10's final
database with scripts/grid_trial.tcl (signal wires untouched; only
sign-off's IR group reads the result, so the new straps' shorts with
signal wires do not matter there) and ran ``signoff run --only ir``, from
a copy of the configuration that names that database, with the feed
points that scripts/power_sources.py writes for it. Pitches are per net.

::

  variant  core M5      core M6       M7            M8 and M9   macros' straps        VDD drop  worst cell / worst macro
  base     0.12 @ 10.8  0.288 @ 10.8  0.544 @ 21.6  1.6 @ 25    M5 @ 5.4              17.59%    backend-10's run, 123 mV at a macro
  e1       0.12 @ 10.8  0.288 @ 10.8  0.544 @ 10.8  2.0 @ 10    M5 @ 5.4              5.70%     cells p99 16.7 mV / 39.9 mV
  e2       0.12 @ 5.4   0.544 @ 10.8  0.544 @ 10.8  1.6 @ 5     M5 @ 5.4              4.44%     14.4 / 31.1 mV
  e3       0.12 @ 10.8  0.288 @ 10.8  0.544 @ 10.8  1.6 @ 5     M5 @ 5.4              5.33%     15.8 / 37.3 mV
  e4       as e3        as e3         0.544 @ 10.8  1.6 @ 5     M5 and M6 @ 2.7       ERROR: VDD is not in one piece (four command buffers open)
  e5       as e2        as e2         0.544 @ 10.8  1.6 @ 5     M5 and M6 @ 2.7       ERROR: the same
  e7       as e3        as e3         0.544 @ 10.8  1.6 @ 5     M5 and M6 @ 5.4       check_power_grid alone: the same four open
  e6       0.12 @ 10.8  0.288 @ 10.8  0.544 @ 10.8  1.6 @ 5     M5 @ 2.7              3.67%     15.5 / 25.7 mV
  e8       0.12 @ 10.8  0.288 @ 5.4   0.544 @ 10.8  1.6 @ 5     M5 @ 2.7              2.43%     14.5 / 17.0 mV

Widths and pitches in um; 2% of 0.7 V is 14 mV. The baseline variant e0
(the backend-10 grid rebuilt the same way) was stopped before its figure,
so the base row is the whole run's.

Reading:

- The base grid missed everywhere: its median cell saw 25 mV. The M8 and
  M9 mesh and M7 carried most of it; e1 took the median to 4.6 mV.
- The worst node after that is always a command buffer (fakeregfile
  128x64, 0.8 mW). Sign-off feeds each macro's power in at one node, at
  the middle of its middle M4 stripe, so the current runs along that
  stripe to the nearest of the macro's M5 straps, and along that strap to
  the nearest M6 strap. Closer M5 straps (e6) and closer M6 straps (e8)
  each took 8 to 9 mV off.
- M6 straps added to the macros' own grid (e4, e5, e7) left four of the
  eight command buffers unconnected (check_power_grid, PSM-0039), so M6
  is denser in the core grid instead.
- The core's M5 at 5.4 um (e2 against e3) took 1.4 mV off the worst cell.

e8 is the grid that 11_eco builds. It still misses by 0.43 points on VDD:
six command buffers read 14 to 17 mV and the worst cell 14.5 mV. Left for
the next pass: the core's M5 at 5.4 um, and M6 straps placed over the
middle of the command buffers.

Route again and whole sign-off run S3
-------------------------------------

``make backend-eco`` at commit 8e3c8d0 ran only 12_eco_route again (the
11_eco database's stamp was unchanged), now saving the database before
the extraction. The route repeated backend-11's exactly (26,245, 3,618,
2,719, 57, 9, 6, 6, 1, 1, 1, 1 violations; timing -98.9 ps setup at SS,
-4.1 ps hold at FF), in about 60 minutes with the machine to itself. Then
``make signoff SIGNOFF_ARGS=--record``: latency, backend-checks and
check_clock passed as for S2, and the command printed::

  SIGNOFF FAIL linen_cfe (not signed off): 21 passed; failed: drc, lvs;
  open: routing, ir, slack, clocks, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

drc and lvs failed only on S2's pending rows (``nothing fails under the
pending row ... remove the row``): the DRC deck and LVS pass, and routing
is down to the one M4 spacing of the abutting RAMs. The slack, electrical,
clocks and IR items are S2's, figure for figure. The drc and lvs rows are
removed from signoff/pending and the routing row is narrowed to that one
item, so a run on this database should print no failure outside the
pending list; that has not been run.

Whole sign-off run S4
---------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 9ca5893, on the same
database, with the narrowed pending list; 40 minutes::

  SIGNOFF OPEN linen_cfe (not signed off): 23 passed; open: routing, ir,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

lvs (7 of 7) and drc (3 of 3) pass; every open item is S3's, on its
pending row. runs/signoff.csv took the same figures.
