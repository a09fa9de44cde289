backend-7: the frozen RTL rebuilt from synthesis on the derived outline
=======================================================================

``make final`` was run on commit 1a83c76, the RTL of the freeze (4e716e7)
with the floorplan that counts each flop at its scan flop's area. Every
stage was rebuilt from synthesis in a build folder of its own, at 8 threads
up to global route and 12 for detailed routing, with nothing else running
on the machine during the router's passes.

The floorplan stage derived the outline from the netlist::

  floorplan: cells 10827.7 um2, macros 13786.2 um2, core 283.500 x 189.000 um, die 285.660 x 191.160 um
  floorplan: utilization target 47.7%

Stage figures (estimates, SRAM views typical only; setup and hold in ps at
925.9 ps):

==============  =========  =========  =========  =========  ======  ==============
stage           setup SS   hold SS    setup FF   hold FF    cells   SLVT share
==============  =========  =========  =========  =========  ======  ==============
clock tree      -55.6      -52.0      +143.3     -56.0      78,019  15.81%
repair          +4.8       +17.5      +188.7     +7.4       87,463  14.25%
global route    -1.2       +22.4      +180.0     +8.5       87,796  14.22%
==============  =========  =========  =========  =========  ======  ==============

Global route reported no overflow on any layer::

  M2             1124769        392400           34.89%             0 /  0 /  0
  M3             1483712        508039           34.24%             0 /  0 /  0
  M4             1156239        438477           37.92%             0 /  0 /  0
  M5             1321827        206879           15.65%             0 /  0 /  0
  M6             1044229        241827           23.16%             0 /  0 /  0
  M7             1053638         22121            2.10%             0 /  0 /  0
  Total          7184414       1809743           25.19%             0 /  0 /  0

Repair after the tree reached +4.8 ps at SS against a target margin of
37 ps, so the base does not yet carry the margin for 888.9 ps everywhere.
The worst path after global route runs from a guest's fetch block flag
through the fetch pick's OR tree into another guest's occupancy count
(-1.2 ps).

Sign-off groups that need no routing were run on the global-route database
with a copy of the configuration that names it: size, placement, macros,
structure, equivalence and crossings passed, the gate-level bench passed on
the synthesized and global-route netlists (22 of 22 items, 919 s at three
jobs), and the netlist-to-RTL check passed (74 of 49,033 compare points on
20,000 random cycles rather than proof, 690 s).

Detailed routing took 38 minutes for its first pass, which ended with
63,984 violations.
