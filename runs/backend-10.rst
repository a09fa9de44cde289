backend-10: gated clock nets without the double-spacing rule
=============================================================

Backend-9's repaired database (commit 3c5c8c8's tree and repair) was taken
through global route with the stage script of commit ad6b60c, which takes
the tree builder's double-spacing rule off the 1,028 clock nets behind the
clock gates and keeps it on the 31 nets of the core_clk and rr_clk trees,
and then through detailed routing, capped at ten passes, at 8 threads
(``make final``). Global route ran in a scratch folder with the committed
script and the same input and thread count; its database was put in the
build folder under the stamp that ``scripts/flow_stamp.py`` writes for
those inputs, so ``make final`` began at detailed routing.

Global route (estimates, SRAM views typical only; ps at 925.9 ps):

==================  ==============  ==============
figure              backend-9       backend-10
==================  ==============  ==============
setup SS            +0.0            +0.2
hold SS             +14.6           +18.0
hold FF             +9.2            +12.1
cells               84,281          84,290
SLVT share          15.02%          15.04%
usage               29.42%          29.28%
M6 demand           347,619         325,383
overflow            none            none
worst clock slew    109.3           65.7
port register       46.6 before     48.5 before
==================  ==============  ==============

The last two rows are scripts/check_clock.py on the global-route clock
facts; the port-register limit is 46.3 ps.

Detailed route, 49 minutes in all, peak 36.2 GB::

  0th optimization iteration       25459   (15 min)
  1st optimization iteration        3698   (18 min)
  2nd optimization iteration        2554   (9 min)
  3rd optimization iteration          89
  4th guides tiles iteration           3
  5th guides tiles iteration           3
  6th stubborn tiles iteration         1
  7th guides tiles iteration           1
  8th stubborn tiles iteration         1
  10th guides tiles iteration          1
  route: 1 violations left
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

against 31,257 for backend-9 and 51,194 for backend-8 after their first
passes; backend-9 needed four and a half hours to reach 117. The one
violation left::

  violation type: Metal Spacing
    srcs: inst:u_ringtab/u_ram/u_macro net:u_trap/ram_read_data\[0\]
    bbox = (34.2940, 58.7040) - (34.3300, 58.7520) on Layer M4

It lies where the ring-table RAM (y 11.904 to 58.704 um) and the trap RAM
(y 58.704 to 105.504 um) abut on the west edge: the trap RAM's lowest read
data pin on M4 is wired within the spacing rule of the ring-table RAM's
corner. The floorplan stacks the two without a gap. Not repaired here.

The first pass's table::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    305      0    265      0
  EOL                  0   1179      0    178      0    202      0     29
  Metal Spacing      193    596      0    435      0    427      0     56
  Recheck             31   4294      0   2794      0    901      0    315
  Short                0   2120     93    561     19    598     39    249
  eolKeepOut           0   7014      0    657      0   1225      0    147

Finish stage (fill, GDS, one extraction read at both corners; the flow's
own timing, not sign-off's)::

  slow setup_wns -95.8
  slow setup_tns -6699.1
  slow hold_wns 0.6
  fast setup_wns 182.9
  fast hold_wns 2.6
  cells 84290 lvt 71611 slvt 12679 slvt_share 15.04%

The worst setup paths at SS::

  Startpoint: u_guest/status_select[28]   Endpoint: u_guest/status_word[6]        -95.8
  Startpoint: u_guest/status_select[28]   Endpoint: u_guest/status_word[9]        -81.1
  Startpoint: u_guest/status_select[28]   Endpoint: u_guest/pointers_word[45]     -67.0
  Startpoint: u_guest/g_guest[47].guest_rst_n  Endpoint: u_guest/g_guest[0].size_q[2]  -52.2

Global route had estimated +0.2 ps at SS; these paths have not been read
in full yet.

The project's checks on the final views::

  check_cells: 84290 cells, 71611 LVT, 12679 SLVT, SLVT share 15.04% (limit 25%)
  check_cells: core 53582 um2, keep-out 1929 um2, cells and macros 27030 um2, utilization 52.3% (limit 70%)
  check_cells: PASS
  check_clock: core_clk slow: 14996 registers, insertion mean 382.8 ps, min 326.6, max 446.1, skew 119.6, worst clock slew 66.3 ps
  check_clock: FAIL core_clk slow: port register u_fetch/r_data_q\[7\]$_DFF_P_ -56.3 ps from the mean

``scripts/scan_flush.py`` on the final netlist (``final.v``): ``scan_flush:
PASS`` (16 chains, chain 15 the 430 rr_clk flops).

``make final-888`` (the same extraction timed at 888.9 ps)::

  slow setup_wns -131.7
  slow setup_tns -21811.8
  slow hold_wns 0.6
  fast hold_wns 2.6

GDS: build/backend/final.gds, 143 MB. The routed picture is
doc/layout_routed.png.

Whole sign-off run
------------------

``signoff run signoff/linen_cfe.toml -j 8 --record`` (signoff 1.6d) on
backend-10's final database, GDS and synthesized netlist, from the flow of
commit ad6b60c with the configuration of commit f041f4b; 40 minutes on 8
cores. It wrote runs/signoff.csv. Verdict::

  SIGNOFF FAIL linen_cfe (not signed off): 23 passed; failed: routing, ir,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

The failed items, as the command printed them::

  FAIL  electrical   1 of 13 items passed
        slew/func/SS: 796 pins over; worst u_guest/_37188_/A2 0.5511 ns (at most 0.32)
        capacitance/func/SS: 1 pins over; worst u_cmdbuf/_09677_/Y 24 fF (at most 23.04)
        slew/func/TT: 71 pins over; worst u_guest/_45479_/B 0.4547 ns (at most 0.32)
        capacitance/func/TT: 2 pins over; worst u_dispatch/u_pick/_1145_/Y 24.31 fF (at most 23.04)
        slew/func/FF: 18 pins over; worst u_guest/_45479_/B 0.4342 ns (at most 0.32)
        capacitance/func/FF: 2 pins over; worst u_dispatch/u_pick/_1145_/Y 25 fF (at most 23.04)
        (the same six in mode shift)
  FAIL  slack        35 of 36 items passed
        setup/func/SS: -0.095797 ns (at least 0), u_guest/status_select[28]$_SDFF_PN0_/QN
        to u_guest/status_word[6]$_DFF_P_/D; 266 of 33127 endpoints miss, by 6.699 ns in all
  FAIL  clocks       15 of 16 items passed
        port_skew/func/SS/core_clk: 0.05627 ns (at most 0.046295),
        u_fetch/r_data_q[7]$_DFF_P_/CLK at 0.3266, mean 0.3828; 1 of 794 port registers over
  FAIL  ir           0 of 2 items passed
        drop/VDD: 17.588 % (at most 2), 123 mV at u_cmdbuf/g_bank[2].u_hi/u_macro (101.95, 28.848)
        drop/VSS: 16.429 % (at most 2), 115 mV at u_cmdbuf/g_bank[2].u_hi/u_macro (101.95, 28.464)
  FAIL  routing      5 of 6 items passed
        rules/Metal_Spacing/M4: 1 ... inst:u_ringtab/u_ram/u_macro and u_trap/ram_read_data[0]
        at 34.312 58.728 um

Passed: lock, placement, size, structure, design, grid, equiv, lvs,
crossings, parasitics, corners, coverage, bench, power (139.7 mW), rtl
(74 of 49,033 compare points on 20,000 random cycles, not proof), macros,
gatesim (22 of 22), exceptions, constrained, sdc, drc (the deck on 116 of
the die's 580 windows, the command's own sample; 50,181 markers in 18 rules
that stock blocks break too, not judged), mutants (survivor 25, the
doorbell decode bit), goals. Hold passed in every mode and corner, with
+0.8 ps at worst. The sign-off timing equals the finish stage's own
(-95.8 ps, TNS -6,699 ps).

The worst path of each mode and corner in the command's timing reports
(timing/MODE/CORNER/setup.rpt and hold.rpt; the shift mode's scan clock
runs at 10 ns)::

  mode  corner  setup      worst setup path                                        hold     worst hold path
  func  SS      -95.8 ps   u_guest/status_select[28] -> u_guest/status_word[6]     +0.8 ps  scan_in[10] -> u_guest/g_guest[14].fetch_q[10]
  func  TT     +133.0 ps   axi_arready -> u_fetch/g_queue[1].u_gate/u_icg          +10.0 ps scan_in[10] -> u_guest/g_guest[14].fetch_q[10]
  func  FF     +182.5 ps   axi_arready -> u_fetch/reserved[2]                      +2.6 ps  u_trap/record_cause[0] -> u_trap/u_ram/u_macro
  shift SS    +4305.9 ps   axi_arready -> u_fetch/g_queue[1].u_gate/u_icg          +0.8 ps  scan_in[10] -> u_guest/g_guest[14].fetch_q[10]
  shift TT    +4397.9 ps   axi_arready -> u_fetch/g_queue[1].u_gate/u_icg          +10.0 ps scan_in[10] -> u_guest/g_guest[14].fetch_q[10]
  shift FF    +4447.4 ps   axi_arready -> u_fetch/reserved[2]                      +2.6 ps  u_trap/record_cause[0] -> u_trap/u_ram/u_macro

Other counts: global route left no overflow (backend-9's repaired
database, as above); the detailed router left 1 violation, which the
routing group reports; the command's DRC deck passed on its sample of
windows; the kit has no antenna rules, so the antenna group does not
apply, and the flow's check_antennas found none; static IR drop 17.6% on
VDD and 16.4% on VSS.

Reading of the failures:

- Setup and slew: the paths that fail run through chains of BUFx2 with ten
  loads each (the guest status and pointer read selects, the guest reset
  copies), which the routed wires load with 30 to 45 fF, so each stage
  takes 110 to 155 ps at SS with 200 ps slews. The last repair ran on
  global-route estimates; nothing repairs after routing. The capture
  flops are also clocked 87 ps earlier than the launch flops on the worst
  path (launch 427.5 ps, capture 340.4 ps).
- Port skew: u_fetch/r_data_q[7] hangs on an upper branch of the tree next
  to three leaf buffers, not on a leaf, so its clock arrives 56 ps early.
  The project's scripts/check_clock.py fails on the same register.
- IR drop: the median cell sees 25 mV (3.5%) and the best 10 mV, so the
  grid misses everywhere, not only at one spot; the worst lies in the
  command buffer row, where the core's M5 straps stop at the macros and the
  strip south of them is fed by one M6 strap a net. A strap-by-strap
  estimate of the path from the feed point down puts about 15 mV in the M8
  and M9 mesh (1.6 um straps every 25 um, fed at one point in 50 um), 5 mV
  in M7 (every 21.6 um), and 10 mV in M6, the V5 cuts, M5 and the rails.
- Routing: the trap RAM's lowest M4 pin (rd_out[0], 48 nm above its lower
  edge) lies 48 nm from the ring-table RAM's obstruction, since the two
  macros abut; wide metal needs 72 nm. Only a gap between the macros
  mends it.

Each miss stands in signoff/pending.
