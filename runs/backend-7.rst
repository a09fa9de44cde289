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

Detailed routing
----------------

Detailed routing ran at 12 threads from 12:45. Its passes went as follows::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 63984.     (38 minutes)
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 25350.     (55 minutes)
  [INFO DRT-0195] Start 2nd optimization iteration.
  [INFO DRT-0199]   Number of violations = 24556.     (55 minutes)
  [INFO DRT-0195] Start 3rd optimization iteration.

The router held up to 42 GB of the machine's 47, so a 16 GB swap file was
added to keep it from being killed. The run was stopped at the start of the
fourth pass, after 2 hours 38 minutes, because the third had removed only
3% of the violations and the placement had been changed (backend-8).

We read the placement of the global-route database for the cause. In bins of
10 x 10 um, with the macros taken out of each bin's area, the cells (taps and
repair buffers included) fill a median 41% of a bin, but 10% of the bins are
above 64% and the densest reaches 82%, while 150 of the 420 bins are below
10%. The picture shows the same thing: the placer's target density of 0.55
packs the guest state and retire into the middle of the core and leaves the
edges empty, and the tree and repair then add 27% more cells (69,351 to
87,796) into those clusters. Global tracks are not short (25% of them used,
none over), so we take the dense logic for the cause. The places of the
violations were not read, because the router writes its marker report only
every eight passes.

The fix taken into the next placement (backend-8) is a lower target
density, just above the 37% that the cells fill of the free core. Cell
padding, and a layer adjustment that holds back more of M2 and M3 (the
global route shows M2 to M4 at 35 to 38% and M7 at 2%), are the next
candidates.

Not run: the later router passes, fill, GDS, extraction and the whole
sign-off command.
