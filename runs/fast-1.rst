Run fast-1: linen_cfe_fast at 888.9 ps by three ECO rounds
==========================================================

Commit: the fast revision's stages of commit b655a67 (mk/fast.mk, eco/),
run by ``make fast`` on the base's final database of backend-12 after its
second ECO round (signed off by S6), 8 threads. Every round reads the
database before it and writes a copy; the base's files are only read.

Starting point
--------------

The base's extraction timed at 888.9 ps (setup uncertainty 26.7 ps, port
budgets as shares of the new period) read -27.4 ps at SS with a TNS of
-302.8 ps. Hold is the base's: +7.3 ps at SS, +5.5 ps at FF. The worst
paths run from ``u_guest/s3_valid`` to the enables of the tail clock gates
of guests 10 to 15, and from the retire rows' stopped bits to their row
gates.

Round 1: threshold swaps
------------------------

eco/fast_swap.tcl runs the resizer's threshold swap on the extraction with
10 ps of margin and writes a list, which eco/fast_apply.tcl applies with
odb's swapMaster, so every wire stays. The swap sequence also sized four
cells up and replaced one hold delay cell (``hold8122``, HB4xp67) by a
BUFx4. A change of footprint would need legalization and new wires, so the
script undoes such a change, keeps that cell from the next pass and runs the
repair again::

  fast_swap: pass 1, 5 changes of footprint undone
  fast_swap: pass 2, 0 changes of footprint undone
  fast_swap: 63 cells swapped to another threshold

The choosing session read +5.9 ps after its second pass. Applied to the
routed database and timed on the extraction, the round read -27.4 ps with
a TNS of -104.4 ps over 5 endpoints. The worst path did not move, because
every cell on it but the launching flop and the clock gate was SLVT
already, and the one change that helped it in the choosing session was an
upsize that the script had undone. We did not find why the choosing
session's figure stayed at +5.9 ps after the undo. The applied figure is
the one that counts, and later rounds are judged on the applied database
alone.

Round 2: sizing and buffers
---------------------------

eco/fast_size.tcl takes the fill out, runs setup repair with sizing and
buffering (no pin swaps, cloning or buffer removal; flops and clock gates
stay barred) with 10 ps of margin, then hold repair, legalizes only new
and resized cells among locked neighbours, and takes the wires off the
changed nets and the nets of same-row neighbours within 0.3 um. The base's
flow/eco_route.tcl then routes them in the fast revision's folder, and the
final stage fills the rows again::

  [INFO RSZ-0040] Inserted 8 buffers.
  [INFO RSZ-0051] Resized 19 instances: 8 up, 0 up match, 0 down, 11 VT
  [INFO RSZ-0033] No hold violations found.
  fast_size: 16 changed cells, 8 of them new, 83 nets touched, wires taken off 50
  eco_route: 102 nets without wires
  [INFO DRT-0199]   Number of violations = 566.   (first pass)
  ... 59 ... 59 ... 4 ... 4 ... 0
  [INFO DRT-0267] cpu time = 04:37:05, elapsed time = 00:41:55, memory = 36036.33 (MB), peak = 38971.62 (MB)
  eco_route: 0 violations left

The round estimated +10.3 ps with the estimate on the changed nets. The
extraction of the routed result read -1.1 ps, with a TNS of -1.6 ps over 2
endpoints, so the estimate was 11.4 ps optimistic on those few rerouted
nets. Both paths left run from ``u_guest/s3_valid`` to the tail clock gates
of guests 12 and 13.

Round 3: the launching flop
---------------------------

Both paths are SLVT from end to end except the launching scan flop
(SDFHx1, LVT, 84.4 ps from clock to output at SS). Its SLVT twin has the
same footprint and pins. A run of eco/fast_swap.tcl on round 2's database
with the SDFH SLVT cells allowed chose exactly that swap and nothing else
(+10.3 ps). The swap is kept in eco/fast_3_swap.tcl as a patch and applied
by eco/fast_apply.tcl, so the choosing script and rounds 1 and 2 stay as
they ran.

Sign-off F1
-----------

``make signoff-fast SIGNOFF_ARGS=--record`` at commit b655a67 on round 3's
final views (signoff 1.6d, 8 jobs, 46 minutes)::

  SIGNOFF FAIL linen_cfe_fast (not signed off): 25 passed; failed: gatesim, power, ir, slack; not applicable: antenna, rebuilt, levels, faults, record
  fail setup/func/SS: -0.005633 ns (at least 0), cmd_ready to u_retire/cmd_data[69]$_DFFE_PP_/D; 20 of 33519 endpoints miss, by 0.04111 ns in all
  error run: the workload test=workload fails on the final netlist: BENCH FAIL workload at core cycle 70001 (62160444): watchdog: run longer than 70000 cycles
  check_eco_budget: 8 added, 0 removed, 80 resized, 3 moved: 91 touched of 84918 base cells (0.107%, budget 4245 at 5%)

Two causes:

- The workload run's watchdog counted 70,000 core cycles. The run's ring
  work after its measured window runs on the 100 MHz rr_clk, so it takes
  more core cycles at a shorter core period, and on the netlists at 888.9
  ps it ran out (gatesim on both netlists, and the activity run behind
  power and IR). The watchdog is now 85,000 cycles (commit 96c1f60). The
  RTL runs of the bench group had passed at 888.9 ps.
- The SDC counts every port budget from the register nearest the mean
  clock arrival, which it picks once while it is read. The flow reads it
  with SS and FF loaded and its fitted wire values set; sign-off reads it
  with SS, TT and FF and no parasitics. The two picked different
  registers, and sign-off's reference stood 17.2 ps later at SS (416.0
  against 398.9 ps of clock latency). Every input path then read 17.2 ps
  worse in sign-off: cmd_ready to ``cmd_data[69]`` was +11.5 ps in the flow
  and -5.6 ps in F1. A session that read the SDC with three corners and
  no parasitics picked a third register
  (``u_guest/g_guest[29].dispatch_slot_q[0]``), so the pick is decided by
  fractions of a picosecond before the wires are known and is not worth
  copying.

Round 4: 30 ps of margin
------------------------

eco/fast_swap.tcl, round 1's choice (its loop now in eco/swap_choice.tcl),
runs on round 3's database with 30 ps of margin on every path
(ECO_SETUP_MARGIN=30), and eco/fast_apply.tcl applies it. It first ran as a
script of its own, eco/fast_margin.tcl (commit 90953da)::

  swap choice: pass 1, 1 changes of footprint undone
  swap choice: pass 2, 0 changes of footprint undone
  fast_margin: 196 cells swapped to another threshold

Folded into eco/fast_swap.tcl, ``make fast`` chose the same 196 swaps and
wrote a byte-identical round 4 database, so F2's views stand; round 1's
list also came out byte-identical with the shared loop.

The flow then read +14.3 ps at SS (the tail clock gates' paths, SLVT from
end to end) and +18.8 ps on the worst input path (cmd_ready to
``cmd_guest[0]``, also SLVT from end to end, through an OA211x2 that drives
36.9 fF). Sign-off's slack group on the round's database
(``signoff run ... --only slack -D fast_db=build/fast/fast_4.odb``) read
+1.6 ps at SS and +5.4 ps of hold at FF.

Rounds
------

The flow's own timing at SS and FF on each round's database (ps; touched
cells as the rounds count them: swapped, resized and added), and sign-off's
equivalence and frozen checks on each round's database
(``signoff run signoff/linen_cfe_fast.toml --only equiv,frozen -D
fast_db=build/fast/ROUND.odb``):

==========================  ==================  ============  =======  =======  ========  ================
database                    setup SS (WNS/TNS)  hold SS / FF  SLVT     touched  routed    equiv, frozen
==========================  ==================  ============  =======  =======  ========  ================
base, at 888.9 ps           -27.4 / -302.8      +7.3 / +5.5   12.94%   0        0 nets
round 1 (swaps)             -27.4 / -104.4      +7.3 / +5.5   13.01%   63       0 nets    pass, pass
round 2 (sizes, buffers)    -1.1 / -1.6         +7.2 / +5.4   13.02%   +27      102 nets  pass, pass
round 3 (one flop swap)     +10.3 / 0           +7.2 / +5.4   13.02%   +1       0 nets    pass, pass
round 4 (30 ps margin)      +14.3 / 0           +7.2 / +5.4   13.25%   +196     0 nets    pass, pass
==========================  ==================  ============  =======  =======  ========  ================

The budget of 5% of the base's 84,918 cells is 4,245. Sign-off's frozen
check counted 8 added, 80 resized and 3 moved cells on round 3 (91 in all,
0.107%), and 8 added, 272 resized and 3 moved on round 4 (283 in all,
0.333%), with 158 nets rerouted against the base. The 3 moved cells are
cells that round 2 sized up and its legalization moved, since only new and
resized cells were left free to move.

Stages rerun
------------

Rounds 1 to 3 ran first at commit b655a67. The ECO scripts then moved
their shared steps into flow/eco_common.tcl (commit a513efa); in a scratch
folder the base's 11_eco and the rounds 2 and 3 wrote byte-identical DEF
with the new scripts. ``make`` then ran the base's 11_eco again, whose
database came out byte-identical, so its route and final stage did not
run again; it ran rounds 1 and 2 again, and round 2's database came out
byte-identical too, so round 2's route did not run again.

Sign-off F2
-----------

``make signoff-fast SIGNOFF_ARGS=--record`` at commit d50cbd7 on round 4's
final views, built from the scripts of commit 90953da (signoff 1.6d, 8
jobs, 46 minutes while a CI run shared the machine)::

  SIGNOFF PASS linen_cfe_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  check_eco_budget: 8 added, 0 removed, 272 resized, 3 moved: 283 touched of 84918 base cells (0.333%, budget 4245 at 5%)
  check_eco_budget: PASS
  make signoff-fast: every part exited 0

=============================  ==========================================  ==========================================
item                           F1 (round 3)                                F2 (round 4)
=============================  ==========================================  ==========================================
setup, func, SS / TT / FF      -5.6 / +104.9 / +155.1 ps                   +1.6 / +109.8 / +155.1 ps
hold, SS / FF                  +19.6 / +5.4 ps                             +19.6 / +5.4 ps
port skew, core_clk, SS        39.0 ps (at most 44.4)                      39.0 ps
gatesim, power, IR             workload stopped by the watchdog            24 of 24; 144.0 mW; 1.90% VDD, 1.85% VSS
mutants                        29 of 30, 19 of 20 control                  29 of 30, 19 of 20 control
coverage                       99.2% / 98.2%                               99.2% / 98.4%
touched cells                  91 (0.107%)                                 283 (0.333%)
SLVT share                     13.02%                                      13.25%
=============================  ==========================================  ==========================================

The project's own checks in the same target (``make fast-checks``):
check_cells PASS (SLVT 13.25% against 35%, utilization 53.0%),
check_clock PASS (port registers within 39.0 ps of the mean against
44.4 ps), scan_flush PASS on 16 chains.

Two things stand out:

- Setup at SS passes by 1.6 ps, on cmd_ready to ``u_retire/cmd_guest[0]``,
  which the flow reads at +18.8 ps: the 17.2 ps of the port reference
  above. The path is SLVT from end to end, so more margin would need a
  sizing round with its route.
- Control mutant 103 (guest 31's ``op_resume`` term in its fetch gate
  enable stuck at 0) survived in F1 and F2. S6 caught the same mutant
  with the backpressure run at 925.9 ps. At 888.9 ps that run's timing
  against the fixed 100 MHz ring clock no longer reaches the case in which
  RESUME alone must open the gate. After F2 the reenable run got a
  directed check (guest 31 trapped, then resumed by a RESUME request
  alone, twice, and required to read its ring again within 16 core cycles
  of the response). ``signoff run signoff/linen_cfe_fast.toml --only
  mutants`` with that bench (commit 023ac5a) then read 29 of 30 and 20 of
  20, mutant 103 caught by test=reenable.
