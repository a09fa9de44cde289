cts-3: clock branches balanced again at global route
====================================================

The clock tree of Linen-CFE hangs 14,996 core_clk registers behind 511
clock gates. The tree stage balances the branches to a 36 ps spread at SS
on the placement estimate (cts-2), but the routes in the crowded guest rows
move whole gate groups later by tens of picoseconds, and the clock nets are
routed only once. This trial balanced the branches again at the
global-route stage, on the global routes' parasitics, before its repair and
before detailed routing.

Decision: the change was not taken into the flow. On the tree that the
flow now builds (tree B below) it took the spread at global route from
75.9 to 56.5 ps but left setup at SS 7.8 ps worse (-10.1 against -2.3 ps),
and the global-route estimate reads the clock 50 to 58 ps later than the
extraction does (runs/correlation-1.rst), so it balances against arrivals
that the routed wires do not show. flow/cts.tcl and flow/global_route.tcl
stay as they were, and the trial's scripts are not in the repository.

We tested the stage on two trees, each through the repair stage
(flow/repair.tcl) and a trial copy of the global-route stage, at 4 threads in scratch build folders. No later
stage was run.

- Tree A is the tree database that cts-2 records. It was built with the
  clock wires estimated on M5 (``set_wire_rc -clock -layer M5``).
- Tree B is the tree stage of commit 48d32ba, run on the same
  build/flow/6_place.odb, so it has the fitted wire values of
  set_wire_parasitics. In the trial copy, the tree stage with the balance
  procedures moved out gave the same log lines, the same summary and
  byte-identical clock facts and reports.

Trial change
------------

- The balance procedures moved from flow/cts.tcl into flow/clock_balance.tcl,
  which both stages source. The settings stay the same (window of 24 ps
  under the 99th percentile, 10 ps least shortfall, four rounds, BUFx3,
  BUFx2, BUFx5 and BUFx4 LVT as delay cells).
- After the first global route the stage estimates from the routes, writes
  ``9_groute_unbalanced_clock_facts.txt`` and runs the rounds. In each
  round every placed cell is locked, the delay buffers go in between
  ``global_route -start_incremental`` and ``-end_incremental``, and only
  they are legalized. The buffers are then kept from repair like the rest
  of the tree (``setDoNotTouch``), after global_connect has joined their
  supply pins.
- The new clock nets get no non-default rule. Double spacing stays on the
  nets of the core_clk and rr_clk trees ahead of the gates (31 on tree A,
  34 on tree B).
- The SDC is read again after the balance, since the port budgets count
  from the mean arrival that the delay buffers move.

Two tool traps were met. odb refuses to reconnect a pin of a cell marked
dont-touch (``[ERROR ODB-0370] Attempt to disconnect term A of dont_touch
instance clkbuf_regs_0_core_clk``), and the repair stage marks every tree
buffer so, so the mark is lifted for each edit alone. The first run then
stopped in the setup repair::

  [ERROR EST-0104] inconsistent parasitics state

An estimate from the global routes leaves the nets that odb edits touched
marked stale, and only a placement estimate clears the marks. The stage
now makes one placement estimate after the balance, and the repair
estimates from the routes again.

Results
-------

The balance rounds on tree A, on the global-route estimate::

  global_route: core_clk round 0, 15018 sinks at SS from 425.5 to 526.2 ps, mean 447.5, window 462.3 to 486.3
  global_route: 118 delay buffers
  global_route: core_clk round 1, 15018 sinks at SS from 435.0 to 520.5 ps, mean 464.3, window 462.3 to 486.3
  global_route: 46 delay buffers
  global_route: core_clk round 2, 15018 sinks at SS from 441.0 to 520.6 ps, mean 465.7, window 462.3 to 486.3
  global_route: 28 delay buffers
  global_route: core_clk round 3, 15018 sinks at SS from 448.0 to 520.6 ps, mean 465.9, window 462.3 to 486.3
  global_route: 4 delay buffers
  global_route: core_clk round 4, 15018 sinks at SS from 452.3 to 520.6 ps, mean 466.0, window 462.3 to 486.3
  global_route: rr_clk round 0, 430 sinks at SS from 240.7 to 249.5 ps, mean 245.9, window 224.7 to 248.7
  global_route: 0 delay buffers
  global_route: 196 delay buffers in all, double spacing on 31 clock nets

and on tree B::

  global_route: core_clk round 0, 15018 sinks at SS from 417.0 to 492.9 ps, mean 437.0, window 446.3 to 470.3
  global_route: 125 delay buffers
  global_route: core_clk round 1, 15018 sinks at SS from 424.4 to 492.9 ps, mean 450.4, window 446.3 to 470.3
  global_route: 20 delay buffers
  global_route: core_clk round 2, 15018 sinks at SS from 428.2 to 492.9 ps, mean 451.2, window 446.3 to 470.3
  global_route: 4 delay buffers
  global_route: core_clk round 3, 15018 sinks at SS from 435.9 to 492.9 ps, mean 451.3, window 446.3 to 470.3
  global_route: 1 delay buffers
  global_route: core_clk round 4, 15018 sinks at SS from 436.4 to 492.9 ps, mean 451.3, window 446.3 to 470.3
  global_route: 150 delay buffers in all, double spacing on 34 clock nets

The legalizer moved the new cells by at most 2.4 um among locked
neighbours. Read back from tree A's saved database, the 196 buffers (151
BUFx3, 21 BUFx2, 8 BUFx5, 16 BUFx4) all have their supply pins connected
and their output nets have global routes, and none of the new nets carries
a rule (65 of them lie behind a gate).

scripts/check_clock.py on each stage's clock facts, core_clk registers at
SS, insertion in ps. The 1st and 99th percentiles (p1, p99) are taken from
the same files, and the port offset is the worst port register's distance
from the mean (limit 46.3 ps):

==================================  =====  =====  =====  =====  =====  =====  ===========
tree and point                      mean   min    max    skew   p1     p99    port offset
==================================  =====  =====  =====  =====  =====  =====  ===========
A, tree stage                       409.4  396.6  432.6  36.0   397.8  428.3  +19.7
A, after repair                     404.5  391.8  427.6  35.9   392.9  423.2  +17.7
A, global route before the balance  447.5  425.5  526.2  100.7  430.4  486.3  +24.9
A, global route final               466.0  452.3  520.6  68.4   453.8  486.0  +14.8
B, tree stage                       393.9  379.1  429.6  50.5   382.0  414.4  +14.8
B, after repair                     394.0  379.1  429.6  50.5   382.0  414.4  +14.8
B, global route before the balance  437.0  417.0  492.9  75.9   419.4  470.3  +34.3
B, global route final               451.3  436.4  492.9  56.5   438.9  469.1  +20.0
==================================  =====  =====  =====  =====  =====  =====  ===========

At FF the skew reads 31.7, 30.3, 72.4 and 53.3 ps on tree A and 31.9,
31.9, 56.5 and 48.8 ps on tree B, for the same four points. Every point
passes check_clock at both corners. rr_clk spreads 9 ps or less at SS at
global route and takes no buffer.

The global-route stage's summaries (9_groute_summary.txt)::

  tree A  slow setup_wns 0.4    slow setup_tns 0.0    slow hold_wns 23.6   fast hold_wns 11.5
          fast setup_wns 162.1  fast hold_tns 0.0     cells 85165 slvt_share 15.18%
  tree B  slow setup_wns -10.1  slow setup_tns -13.6  slow hold_wns 30.7   fast hold_wns 10.9
          fast setup_wns 183.4  fast hold_tns 0.0     cells 84992 slvt_share 15.09%

The first global route ended with no overflow on both trees (tree A:
``Total 6456980 1882220 29.15% 0 / 0 / 0``). The incremental routes print
no congestion report and wrote no congestion file. We take it that they
left no overflow either, because the stage runs without
-allow_congestion and did not stop.

The global-route stage of the commit before this one (no balance) was
also run on tree B's repaired database, for comparison:

=====================  ==========  ==========  ===========  =============  ============
tree B, global route   SS setup    SS setup    FF hold      hold buffers   core_clk SS
                       WNS (ps)    TNS (ps)    WNS (ps)                    skew (ps)
=====================  ==========  ==========  ===========  =============  ============
without the balance    -2.3        -3.2        +9.7         7              75.9
with the balance       -10.1       -13.6       +10.9        18             56.5
=====================  ==========  ==========  ===========  =============  ============

In both runs the repair on routing estimates ended above zero (+0.6 and
+0.4 ps), and the misses came back with the legalization and the
incremental route after it. With the balance the two misses at SS run from
``u_guest/g_guest[21].fetch_blocked_q`` to
``u_guest/g_guest[14].occupancy_q[1]`` and ``[3]``. The balance moved that
capturing register from 420.6 to 442.7 ps and left the launching one at
448.5 ps, so it took 22 ps of skew off the path rather than adding any.
We did not find out why the final legalization and route cost more with
the balance.

What is left
------------

The balance only delays early branches, so registers above the window
stay where the routes put them. On tree A, 48 of the 148 registers above
the 99th percentile are ``u_guest/select_grant`` behind
``u_guest/u_select_gate``, and 100 belong to the gates of guests 35, 36,
40, 44, 45 and 47. ``u_guest/select_grant[4]`` sat at 415.4 ps after
repair and at 526.2 ps on the global routes. These are the guest-row
branches that cts-2 names, and ``select_grant`` is the latest group on
tree B too. A branch whose latest sink is near the top cannot take a
buffer either, so on tree B 4,603 registers stay under the window (down
to 436.4 ps). The p1 to p99 spread is back to about 30 ps on both trees,
while the whole spread stays at 56 to 68 ps. Moving the late branches
earlier needs their routes or their place in the tree changed, which this
stage does not do.

The mean insertion rises by 14 to 19 ps at SS in the balance, so the clock
paths carry a little more derate.

Note that on the same placement, tree B spreads 50.5 ps at the tree stage
against cts-2's 36.0, since the fitted clock wire values give a different
tree and a different window.

Not checked
-----------

- Detailed routing, extraction and sign-off were not run, so the routed
  spread and the skew at sign-off are not known. All figures above are the
  flow's own estimates.
- Clock slew at TT was not timed. The worst clock slew on the global-route
  estimate at SS is 65.8 ps on tree A and 87.7 ps on tree B, the same
  before and after the balance.
- The overflow after the incremental routes was not read from a report.
- The global-route stage without the balance was run on tree B only, not
  on tree A.
