backend-9: delay cells for hold, and M2 and M3 held back in global route
=========================================================================

Backend-8's tree database (commit 5c81a3e: frozen RTL, placement at
density 0.45) was taken through repair, global route and detailed route
again with two changes (commit 3c5c8c8), at 8 threads (``make final``). The
databases up to the tree are backend-8's, carried over with their stamps.

Cause (runs/backend-8.rst): the first detailed-route pass left 51,194
violations, two in five of them on M2, and the densest cells sat at the
trap RAM's pin edge, at 96 to 101% cell area in 5 um bins, most of them
BUFx2 hold buffers for the SRAM data inputs (which miss hold by up to 72 ps
at FF after the tree).

Changes:

- Hold repair (repair stage and the global-route stage) may use the kit's
  HB1xp67 to HB4xp67 delay cells; the platform's ``*xp*`` rule bars them
  everywhere else.
- Global route holds back 50% of M2, 40% of M3, 20% of M4 and 10% of M5 to
  M7, in place of 15% everywhere.

Judged first on backend-8's repaired database, global route alone with two
settings (scratch runs, not in the repository's flow), both with no
overflow:

=========  ==========================  ==========================
layer      M2 0.40, M3 0.30, rest 0.15  M2 0.50, M3 0.40, M4 0.20, rest 0.10
=========  ==========================  ==========================
M2 demand  352,920 (46.0%)             308,038 (47.3%)
M3 demand  504,291 (40.3%)             442,785 (42.6%)
M5 demand  238,163 (18.0%)             295,296 (22.3%)
M7 demand  27,553 (2.6%)               50,896 (4.2%)
=========  ==========================  ==========================

Against backend-8's 461,262 on M2 and 537,190 on M3 at 0.15 everywhere.
The second moves more wiring off M2 and M3 and was taken.

The first repair with the delay cells kept no setup margin for the hold
buffers. It put in 2,722 of them, but one HB4xp67 (87 ps at SS) went in
front of a guest flop (``u_guest/g_guest[41].fetch_blocked_q``) whose other
loads lie on the fetch pick, and setup at SS fell to +1.4 ps. Hold repair
now keeps 20 ps of setup (``-setup_margin 20``); it then put in 828 hold
buffers and left no hold miss.

Stage figures (estimates, SRAM views typical only; ps at 925.9 ps):

==================  ==============  ==============
figure              backend-8       backend-9
==================  ==============  ==============
repair, setup SS    +24.9           +36.7
repair, hold FF     +5.7            +13.4
hold buffers        6,368 + 330     828 + 6
groute, setup SS    +2.1            +0.0
groute, hold SS     +17.1           +14.6
groute, hold FF     +14.6           +9.2
cells after groute  88,646          84,281
SLVT share          14.29%          15.02%
groute usage        25.83%          29.42%
M2 usage            41.05%          46.59% (of fewer tracks)
overflow            none            none
5 um bins above 80% 9               4
densest 5 um bin    101%            96%
==================  ==============  ==============

Usage rises because the held-back tracks no longer count as resources; the
demand on M2 fell from 461,262 to 303,538.

Before detailed routing, ``signoff run --early`` on the global-route
database passed lock, placement (taps), exceptions, constrained and sdc,
and a partial run with the database as the final one passed placement,
structure, equiv, crossings, macros and gatesim (22 of 22 items, the
synthesized and global-route netlists, 689 s at 4 cores).

The project's clock check on the global-route estimates
(``scripts/check_clock.py`` on ``9_groute_clock_facts.txt``) fails one port
register by 0.3 ps (``u_fetch/r_data_q[7]``, 46.6 ps before the mean at SS
against 46.3 ps), and 28 registers of the gated branches of guests 2 and 5
read a clock slew of 109.3 ps at both corners, against 41.6 ps at most in
backend-8's global route. Their leaf nets (a BUFx12f and ten flops over
about 30 by 10 um) read 23 ps on the placement estimate, so the global
route's wiring of those nets is the cause; the final extraction decides.

Detailed route at 8 threads::

  [INFO DRT-0199]   Number of violations = 31257.   (first pass, 37 min)
  [INFO DRT-0199]   Number of violations = 5187.    (pass 1, 54 min)
  [INFO DRT-0199]   Number of violations = 3736.    (pass 2, 39 min)
  [INFO DRT-0199]   Number of violations = 482.     (pass 3, 27 min)
  [INFO DRT-0199]   Number of violations = 293.     (pass 4)
  [INFO DRT-0199]   Number of violations = 162.     (pass 5)
  [INFO DRT-0199]   Number of violations = 160.     (pass 6)
  [INFO DRT-0199]   Number of violations = 117.     (pass 7)
  [INFO DRT-0199]   Number of violations = 117.     (pass 8)

against backend-8's 51,194 after the first pass, and backend-7's 63,984,
25,350 and 24,556 after three. Peak memory 39.2 GB. Passes 4 to 8 took 10
to 15 minutes each.

The router's report after pass 8 (``10_route_drc.rpt-8.rpt``) lists 117
violations: 36 metal spacing, 36 end-of-line keep-out, 29 shorts, 8
end-of-line spacing, 6 cut spacing and 2 cut shorts, on M2 (41), M3 (38), M4
(29), M5 (1) and the vias V2 to V4 (8). 116 of them lie in one spot of
22 x 8 um (x 198 to 220 um, y 70 to 80 um), and 67 name a clock net, mostly
the first nets of the guests' gated tail-clock trees, for example::

  violation type: Metal Spacing
    srcs: net:u_guest/_13346_ net:clknet_0_u_guest\/g_guest\[30\].tail_clock
    bbox = (207.0900, 76.5040) - (207.1080, 76.5410) on Layer M3

In the global-route database the first buffers (BUFx12f) of 40 of the 48
guests' tail-clock trees stand in that spot, each driving a net of two
loads under the tree builder's double-spacing rule (``CTS_NDR_*``). The
tree builder gave that rule to 1,059 nets: the first nets of every tree,
and each clock gate's output starts a tree of its own.

The run was still in its ninth pass, with 117 violations, when the
session's runs had to stop, so it wrote no routed database.

The change was judged at global route on this run's repaired database, in
a scratch folder with the committed stage script: 1,028 nets lost the rule
and 31 kept it; no overflow (29.28% of resources used), setup +0.2 ps at SS,
hold +18.0 ps at SS and +12.1 ps at FF, 84,290 cells, 15.04% SLVT. The
project's clock check then reads 65.7 ps of worst clock slew (109.3 ps
with the rule) and the port register ``u_fetch/r_data_q[7]`` 48.5 ps before
the mean at SS (46.6 ps with the rule; the limit is 46.3 ps).

Next run (backend-10): global route takes the
double-spacing rule off the clock nets behind the gates (1,028 nets) and
keeps it on the 31 nets of the core_clk and rr_clk trees; detailed routing
stops after ten passes, so that a database is written whatever is left.
