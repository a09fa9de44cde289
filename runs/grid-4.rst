Run grid-4: the base routed with the new grid
=============================================

Run grid-3 changed the power grid (commit 5945d54: the macro grids keep a
1 um halo above and below each macro) and built the base again to its
global route. This run takes the same build folder on through the detailed
route, the timing ECO and the fix round to the final views, with the flow
of commit 734fb99 at 8 threads (``make final``). That commit changes only
the ECO stage: it takes the clock trunks' non-default rule off before the
ECO route (below). The stages up to the detailed route have the same
inputs as in run grid-3, and make did not redo them.

Stages
------

The flow's own figures at SS (ps). Up to 10_route they are from the global
route's estimate; from the ECO stage on, untouched nets carry the routed
wires' extraction and touched nets the estimate, and each ``_in`` line is
the input's extraction before the stage changes anything.

==============  =================  =============  ==========================================
stage           setup (WNS / TNS)  hold SS / FF   notes
==============  =================  =============  ==========================================
9_groute        -24.8 / -180.9     +6.0 / +3.3    run grid-3
10_route        n/a                n/a            0 violations after 2 h 06 min (peak 40.6 GB)
11_eco_in       -7.5 / -15.2       -6.2 / +2.7    routed extraction of 10_route
11_eco_swapped  +8.3 / 0           -6.2 / +2.7    28 threshold swaps (flow/eco_swap.tcl)
11_eco          +9.4 / 0           +8.7 / +5.2    5 hold buffers, 2 slew buffers, 50 constant-output cells moved
13_fix_in       +9.4 / 0           +0.7 / +5.1    extraction of 12_eco_route
13_fix          +9.4 / 0           +8.7 / +5.1    1 hold buffer
final           +9.4 / 0           +8.7 / +5.1    extraction of 14_fix_route; 85,414 cells
==============  =================  =============  ==========================================

- The detailed route took 2 h 06 min: its first pass 43 minutes (25,390
  violations), its second about 48 (3,663), and it ended with 0 and no
  antenna violation. 1,092,065 um of wire and 1,023,257 vias.
- The routed extraction read the global route's worst path 17 ps better
  than its estimate: the worst endpoints of 11_eco_in were
  ``g_guest[12].stopped_q`` to a retire row clock gate (-7.5 ps) and
  ``c2_enable`` to a dispatch clock gate (-4.5 ps); the path that S7 passed
  by 3.3 ps, ``dispatch_grant_q`` to ``writeback_index[14]``, is no longer
  the worst. The swaps asked for 20 ps of margin and reached +8.3 ps.
- SS hold at 11_eco_in was -6.2 ps on ``scan_in[10]`` to
  ``g_guest[47].fetch_q[3]``, a scan path from a port; five delay cells
  mended it.
- The ECO stage took the double-spacing rule off the 33 clock trunk nets
  and the wires off 103 nets (40 of them beside changed cells). The ECO
  route (12_eco_route) ended with 0 violations: 159 after its first pass
  (27 minutes), 4 after the second (27 minutes), 2 after the third (14
  seconds) and 0 after the fourth; 54 minutes of routing after 7 minutes
  of pin access, peak 40.5 GB. The first two passes visit the whole block
  however few nets are open, which is most of the time. In run
  mend-1 the same stage, with the rule still on, left 44 violations at the
  trunks' pins, which a fix round and a second ECO route of about 75
  minutes removed.
- Its extraction read SS hold +0.7 ps on ``scan_in[11]`` to
  ``g_guest[35].head_q[10]`` (the ECO stage's estimate: +8.7 ps), under the
  fix round's 5 ps margin, so the fix round added one delay cell and its
  route (14_fix_route) routed the 2 nets of that cell again. Worst setup on
  that extraction: +9.4 ps, ``cmd_ready`` to ``u_retire/cmd_guest[2]``, an
  input path. In F1 sign-off read the faster revision's input paths 17.2
  ps worse than the flow, since the two pick different registers for the
  port budgets' reference; only a sign-off run tells whether this one holds.
- The fix round's route (14_fix_route) ended with 0 violations after its
  first pass (28 minutes, peak 40.3 GB) and no antenna violation. The final
  stage placed 147,791 fillers and read the same figures on the routed
  extraction: setup at SS +9.4 ps, at FF +174.4 ps, hold +8.7 ps at SS and
  +5.1 ps at FF, 85,414 cells of which 11,501 SLVT (13.47%).
- The parent die's feed points (signoff/linen_cfe.sources.toml, written
  from the final database) came out the same as before.

Sign-off S8
-----------

``make signoff-base SIGNOFF_ARGS=--record`` on this build, with the flow
of commit 734fb99 (sign-off started 14:22 UTC and waited for the faster
revision's ECO route, which held the route lock from 14:34 to 15:36; the
command itself ran from about 15:37 to 16:50): **SIGNOFF PASS** for
``linen_cfe``, 28 groups passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record. The project's own checks passed: the latency check,
check_cells, check_clock and scan_flush. From its report::

  slack/setup/func/SS  | 0.017456 ns, cmd_ready to u_retire/cmd_guest[2]$_DFFE_PP_/D
  slack/setup/func/TT  | 0.12346 ns, cmd_ready to u_retire/cmd_guest[2]$_DFFE_PP_/D
  slack/setup/func/FF  | 0.18066 ns, cmd_ready to u_retire/cmd_guest[2]$_DFFE_PP_/D
  slack/hold/func/SS   | 0.007796 ns, scan_in[13] to u_guest/g_guest[16].occupancy_q[0]$_SDFF_PP0_/SI
  slack/hold/func/FF   | 0.004498 ns, scan_in[13] to u_guest/g_guest[16].occupancy_q[0]$_SDFF_PP0_/SI
  slack/setup/shift/SS | 4.3068 ns, axi_arready to u_fetch/g_queue[1].u_gate/u_icg/ENA
  electrical/slew/func/SS | 0 pins over; worst u_guest/_34281_/A2 0.3185 ns (at most 0.32)
  clocks/port_skew/func/SS/core_clk | 0.032003 ns (at most 0.046295); 0 of 794 port registers over
  clocks/slew/func/TT  | 35.392 ps (at most 60)
  ir/drop/VDD | 1.8354 % (at most 2), 12.8 mV at clkbuf_sram_5 (108.594, 43.47)
  ir/drop/VSS | 1.7479 % (at most 2), 12.2 mV at clkbuf_sram_2 (59.994, 43.74)
  power/total | 142.4 mW on the run test=workload, mode func, corner TT
  routing/rules | 0 violations;  drc/deck | ran 258 rules;  lvs/opens | 0 of 86386 nets open
  mutants/all | 29 of 30 caught;  coverage/lines 99.206 %, branches 98.422 %

- The worst VSS point moved from ``clkbuf_4_1_0_core_clk_regs`` (1.94% in
  S7) to ``clkbuf_sram_2`` at 1.75%: the new grid removed the cause that
  F3 failed on.
- Sign-off read the worst setup path, ``cmd_ready`` to
  ``u_retire/cmd_guest[2]``, 8.1 ps better than the flow (+17.5 against
  +9.4 ps): its port budget reference is ``u_fetch/beat_select[28]`` at
  411.8 ps of clock latency at SS, the flow's 419.8 ps. In F1 the two
  picks stood the other way round, 17.2 ps apart.

The faster revision's rounds
----------------------------

``make fast`` on this base, at 8 threads, with the flow of commit d7c92c6
(the first attempt ran the flow of 734fb99 up to its round 3, below).
Setup and hold at SS, and hold at FF, in the flow's view (ps), at
888.9 ps.

===================  ===============  =============  ======================================================
round                setup WNS / TNS  hold SS / FF   changes
===================  ===============  =============  ======================================================
input (base final)   -15.0 / -251.4   +8.7 / +5.1    the base's extraction timed at 888.9 ps
1                    -15.0 / -41.7    +8.7 / +5.1    102 threshold swaps; 8 endpoints still failing
2, first pass        +5.0 / 0         +8.7 / +5.1    96 cells sized or added (54 new), 425 nets touched; estimate
2, routed            -11.5 / -11.5    +8.7 / +5.1    ECO route 51 min 33 s, 2,460 violations after pass 0, 0 at the end
2, second pass       -0.7 / -0.7      +8.7 / +5.1    31 cells sized or added (10 new), 141 nets touched; estimate
2, routed again      -3.0 / -3.6      +8.6 / +5.1    ECO route 54 min 27 s, 728 after pass 0, 34, 9, 0 at the end
3                    -0.6 / -0.6      +8.6 / +5.1    34 threshold swaps for 30 ps of margin, one pass
4                    +6.5 / 0         +8.6 / +5.1    2 flops to SLVT (``cmd_guest[3]``, ``cmd_guest[6]``)
final                +6.5 / 0         +8.6 / +5.1    85,478 cells, 11,693 SLVT (13.68%)
===================  ===============  =============  ======================================================

- Every path under 10 ps after round 2 starts at ``cmd_ready``: the port
  drives the output queue's hold enable, built at x = 110 to 119 um beside
  the queue, and the enable reaches the ``cmd_`` registers at x = 264 um
  through about 330 um of wire from the pin (x = 285.6 um). Every cell on
  the path is SLVT after round 1, so round 3's swaps cannot move it.
- The first attempt (the flow of 734fb99) had a single sizing pass: the
  routed extraction read the path 23 ps below its estimate (+12.1 ps
  estimated on ``cmd_guest[2]``, -11.5 ps routed on ``cmd_guest[3]``),
  and round 3's swap choice stopped on size-ups left to undo in its
  fourth pass. The second sizing pass gained 8.5 ps on the routed
  extraction, mostly by a BUFx12f for the BUFx2 that splits the enable's
  load.
- Round 4 ends 3.5 ps short of its 10 ps target, at an input path whose
  capturing flop is SLVT already. The target is the flow's own margin for
  the way sign-off picks the port budgets' reference register; in S8 that
  pick read the base's ``cmd_ready`` path 8.1 ps better than the flow.
- Each round's database was proved against the base by
  ``signoff run signoff/linen_cfe_fast.toml --only equiv,frozen -j 3
  -D fast_db=build/fast/DB.odb --out build/signoff-round/DB`` for DB =
  fast_1, 12_eco_route (round 2's first pass, routed), 13_eco_route (its
  second pass, routed), fast_3 and fast_4: equiv 6 of 6 and frozen 6 of 6
  passed in each (SIGNOFF PARTIAL, as an ``--only`` run is).

Sign-off F4
-----------

``make signoff-fast SIGNOFF_ARGS=--record`` on the final views of the
rounds above, with the flow of commit d7c92c6 (18:20 to about 19:50 UTC;
the rounds' equivalence runs shared the machine for its first 25
minutes): **SIGNOFF FAIL** for ``linen_cfe_fast``, 28 groups passed,
failed ir; not applicable: antenna, rebuilt, levels, faults, record. The
ir group failed only on ``pending/drop/VSS``: "nothing fails under the
pending row linen_cfe_fast:ir:drop/VSS: remove the row". The row, left by
F3's miss, is removed after this run; F4 is therefore not a sign-off, and
the next ``make signoff-fast`` has not run. The project's own checks
passed (check_cells 13.68% SLVT against 35%, check_clock, scan_flush) and
so did the ECO budget script::

  check_eco_budget: 64 added, 0 removed, 242 resized, 26 moved: 332 touched of 85414 base cells (0.389%, budget 4270 at 5%)

From its report::

  slack/setup/func/SS  | 0.011381 ns, cmd_ready to u_retire/cmd_guest[3]$_DFFE_PP_/D
  slack/setup/func/TT  | 0.11054 ns, cmd_ready to u_retire/cmd_guest[3]$_DFFE_PP_/D
  slack/setup/func/FF  | 0.15793 ns, cmd_ready to u_retire/cmd_data[148]$_DFFE_PP_/D
  slack/hold/func/SS   | 0.004243 ns, scan_in[13] to u_guest/g_guest[16].occupancy_q[0]$_SDFF_PP0_/SI
  slack/hold/func/FF   | 0.004979 ns, scan_in[13] to u_guest/g_guest[16].occupancy_q[0]$_SDFF_PP0_/SI
  slack/setup/shift/SS | 4.3177 ns, axi_arready to u_fetch/g_queue[1].u_gate/u_icg/ENA
  electrical/slew/func/SS | 0 pins over; worst u_guest/_34281_/A2 0.3188 ns (at most 0.32)
  clocks/port_skew/func/SS/core_clk | 0.032219 ns (at most 0.044445); 0 of 794 port registers over
  ir/drop/VDD | 1.9039 % (at most 2), 13.3 mV at clkbuf_sram_5 (108.594, 43.47)
  ir/drop/VSS | 1.8139 % (at most 2), 12.7 mV at clkbuf_sram_2 (59.994, 43.74)
  power/total | 146.7 mW on the run test=workload, mode func, corner TT (119.0 mW in the macros)
  mutants/all | 29 of 30 caught;  gatesim 24 of 24;  frozen 6 of 6;  equiv 6 of 6

- Sign-off read the worst setup path 4.9 ps better than the flow's +6.5 ps.
- SS hold at sign-off is 3.6 ps lower than the base's on the same scan
  path (+4.2 against +7.8 ps); it is a port path whose budget counts from
  the reference register's latency at SS.
