Run rebuild-1: both 48-guest revisions built again from a clean checkout
========================================================================

The build folder that run grid-4 and sign-off runs S8 and F4 judged was
gone when this run began, so the faster revision's sign-off could not run
on it again. This run builds the levels again from commit 6a60f36 with an
empty build folder, at the pinned thread counts (8 for the flow and the
back end), on a machine of 15 cores and 48 GB with 30 GB of swap added by
hand. It started at 02:37 UTC with ``make final`` for the base and
``make g64-place`` for the derivative side by side.

What this run reached
---------------------

- The base, ``linen_cfe``: from an empty build folder to its final views
  in 5 h 15 min (02:37 to 07:52 UTC), with every slack, hold, cell and
  violation count that run grid-4 recorded but one, its count of swaps
  (below).
- The faster revision, ``linen_cfe_fast``: ``make fast`` started on the
  rebuilt base at 07:59. Round 1 (102 threshold swaps, -15.0 ps at SS in
  the flow's view at 888.9 ps) and round 2's first sizing pass (+5.0 ps on
  the estimate) gave run grid-4's figures by 08:14; round 2's ECO route
  was waiting for the route lock when this record was written, and the
  later rounds had not run.
- The derivative, ``linen_cfe_g64``: placement; its clock tree stage
  started at 07:50 and had not ended when this record was written.
- No sign-off run.

The base
--------

Every slack, hold, cell and violation count that run grid-4 recorded came
out the same, but its count of threshold swaps (below); times and memory
peaks differ a little. The flow's
own figures at SS (ps), with the same sources of each figure as in run
grid-4's table:

==============  =================  =============  ==========================================
stage           setup (WNS / TNS)  hold SS / FF   notes
==============  =================  =============  ==========================================
synthesis       n/a                n/a            1_synth.v as recorded (below); done 02:41
6_place         n/a                n/a            6_place.def as recorded (below); done 02:48
9_groute        -24.8 / -180.9     +6.0 / +3.3    85,406 cells, 13.43% SLVT; done 03:23
10_route        n/a                n/a            25,390 violations after pass 0, 3,663 after pass 1, 0 at the end; 2 h 02 min 39 s of routing, peak 40.9 GB; done 05:34
11_eco_in       -7.5 / -15.2       -6.2 / +2.7    routed extraction of 10_route
11_eco_swapped  +8.3 / 0           -6.2 / +2.7    27 threshold swaps (below)
11_eco          +9.4 / 0           +8.7 / +5.2    85,413 cells; 50 constant-output cells moved; done 05:43
12_eco_route    n/a                n/a            159 violations after pass 0, 4, 2, 0 at the end; 1 h 04 min 43 s of routing, peak 40.7 GB; done 06:55
13_fix_in       +9.4 / 0           +0.7 / +5.1    extraction of 12_eco_route
13_fix          +9.4 / 0           +8.7 / +5.1    1 hold buffer, 2 nets touched; done 07:02
14_fix_route    n/a                n/a            0 violations after its first pass; 31 min 42 s of routing, peak 40.2 GB
final           +9.4 / 0           +8.7 / +5.1    147,791 fillers; 85,414 cells, 11,501 SLVT (13.47%); done 07:52
==============  =================  =============  ==========================================

- ``make ci-release`` on this build: ``release_sums: PASS, 2 files as
  recorded``, so the 48-guest netlist and placed DEF are byte for byte
  those of the build of commit 5945d54 that run grid-4 took on.
- The violation counts of the detailed route's first two passes, the ECO
  stage's slack, hold and cell counts and the number of moved cells are
  the figures of run grid-4.
- The swap stage's log says ``eco_swap: 27 cells swapped to another
  threshold``, and the SLVT count rose from 11,474 to 11,501, which is run
  grid-4's count after its swaps. Run grid-4's record says 28 swaps; its
  log is gone, and with every figure around it the same, that record's
  count is taken to be off by one.
- ``scripts/layout_picture.py`` drew the rebuilt placed and final
  databases into PNG files byte for byte the same as doc/layout_placed.png
  and doc/layout_routed.png, which were drawn from run grid-4's databases.
  The database files themselves have no recorded checksum from run grid-4,
  so they were not compared.
- The detailed route and the two ECO routes took the machine alone (the
  route lock); the derivative's synthesis and placement ran beside the
  base's synthesis, placement and clock tree stage.

The derivative
--------------

``make g64-place`` laid out the derivative's copy of the sources and built
it again from synthesis to placement (done 02:50). Its back end from the
clock tree on did not run in this run: every detailed route takes the
machine alone, and the base's stages held the route lock from 02:54 on.
Its clock tree stage started at 07:50, beside the base's final stage and
the faster revision's first round.

Sign-off
--------

No sign-off run was made in this run. ``linen_cfe`` stays signed off by S8
only for the build that S8 judged, which is gone; ``linen_cfe_fast`` has
no sign-off of the mended RTL; ``linen_cfe_g64`` has none of the mended
RTL.
