backend-8: placement at a target density of 0.45
================================================

The frozen RTL of backend-7 (commit 1a83c76's netlist and floorplan) was
placed again with the global placer's target density at 0.45 in place of
0.55, and taken through the tree, repair and global route with ``make final``
at 8 threads. Synthesis, floorplan, power grid and scan were the databases
of backend-7, carried over with their stamps, so only placement and the
stages after it ran. The flow is that of commit 5c81a3e.

Backend-7 had shown dense clusters: the placer filled 37% of the free core
on average, but packed the guest state and retire into the middle at up to
the target density, and detailed routing did not converge (63,984, 25,350,
then 24,556 violations after three passes in 2 hours 38 minutes).

Density of the global-route databases, in 10 x 10 um bins with the macros
taken out of each bin (cells, taps and buffers counted):

=====================  =============  =============
figure                 backend-7      backend-8
=====================  =============  =============
target density         0.55           0.45
median bin             41%            41%
90th percentile bin    64%            55%
densest bin            82%            79%
bins above 60%         69 of 420      26 of 420
bins above 70%         19             3
bins below 10%         150            99
=====================  =============  =============

Stage figures (estimates, SRAM views typical only; ps at 925.9 ps):

==================  ==============  ==============
figure              backend-7       backend-8
==================  ==============  ==============
tree, setup SS      -55.6           -94.7
repair, setup SS    +4.8            +24.9
repair, hold FF     +7.4            +5.7
groute, setup SS    -1.2            +2.1
groute, hold SS     +22.4           +17.1
groute, hold FF     +8.5            +14.6
cells after groute  87,796          88,646
SLVT share          14.22%          14.29%
groute usage        25.19%          25.83%
overflow            none            none
==================  ==============  ==============

The spread placement starts the tree further from timing, but repair then
finds room for its buffers beside their loads and ends 20 ps better. M2
carries more of the longer wiring (41.1% against 34.9% of its tracks), and
M7 stays almost empty (1.0%).

The detailed route of this database was started at 8 threads (flow of
commit 5c81a3e, ``make final BACKEND_THREADS=8``). Its first pass ended
after 54 minutes at 34 GB (peak 35.7 GB) with 51,194 violations, against
63,984 for backend-7; the session stopped during the second pass, so no
routed database comes from it. The router's lines::

  Completing 60% with 26295 violations.
  Completing 90% with 34544 violations.
  Completing 100% with 42991 violations.
  [INFO DRT-0199]   Number of violations = 51194.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  EOL                  0   2826      0    917      0    566      0     72
  Metal Spacing      198   1617      0   2489      0   1585      0    279
  Recheck             26   4222      0   2894      0    864      0    166
  Short                0   6780    378   2284     41   1525     76    326
  eolKeepOut           0  12678      0   3145      0   2965      0    390

Two in five of the violations lie on M2, where the cells' M1 pins are
reached. Counted in 5 x 5 um bins on the global-route database, the
densest cells sit in a 20 um square beside the trap RAM's pin edge
(x 35 to 55 um, y 70 to 90 um), at 96 to 101% cell area per bin, with up to
615 signal pins per bin against a mean of 234. Of the cells there, 1,581
are BUFx2, most of them hold buffers (773 named in the trap unit, 411 at
the RAM and 319 at the top). Before repair, the fast corner's worst hold
misses are SRAM data inputs (-71.8 ps at a command buffer bank, -69.1 ps at
the trap RAM), and hold repair put in 6,368 buffers, all BUFx2 or larger,
since the platform's *xp* rule bars the kit's HB delay cells.

The next run (backend-9) frees the HB delay cells for hold repair alone and
holds back more of M2 and M3 in global routing.

Not run: the router's later passes, fill, GDS and sign-off.
