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

The detailed route of this database was started at 8 threads. Its first
pass had not ended when the session stopped, so no routed database comes
from it. At the same points of the first pass it counted fewer violations
than backend-7, which ran at 12 threads::

  backend-7, 60%:  Completing 60% with 32890 violations.
  backend-8, 60%:  Completing 60% with 26295 violations.
  backend-7, 90%:  Completing 90% with 44185 violations.
  backend-8, 90%:  Completing 90% with 34544 violations.

The router held 33 GB at 90% of the first pass (backend-7: 34 GB). The
global-route database and the stage stamps stay in the build folder, so the
next ``make final`` starts at detailed routing.

Not run: the router's later passes, fill, GDS and sign-off.
