Run release-2: release 1.1 of all three levels (ended unfinished)
=================================================================

Release 1.1 is built from commit 8fe6dc5 in a clean clone placed beside the
project's checkout, so that the sign-off command's lock check finds the
locked limits, with a build folder that began empty:
``make signoff SIGNOFF_ARGS=--record``, then ``make release`` and
``make handoff``, all as make targets. The run is not finished. This record
gives what it had done when the figures below were read (05:51 UTC, 4 hours
after its start), and is continued in the same file when the
run ends.

Starts
------

- A first start at commit 77133ce (00:14 UTC) was stopped at 01:51 UTC,
  after 97 minutes, with the base's detailed route 12 minutes in and no
  detailed route finished, when attempt L of run g64-4 changed the
  derivative's global route stage (commit 8fe6dc5). Its build folder was
  removed.
- The run at 8fe6dc5 started at 01:51:12 UTC under ``/usr/bin/time -v``,
  with a sampler of the machine's memory in use every 30 seconds. From
  01:56 to 02:33 a scratch detailed route of the derivative (a memory test,
  below) shared the machine with the run's global route stages, so the
  run's wall time up to its first detailed route is longer than it would
  be alone.

What it had done
----------------

=====================================  ==========================================================
part                                   state at 05:51 UTC
=====================================  ==========================================================
``linen_cfe``, synthesis to routing    placement 01:56, tree 01:58, repair 02:00, global route
                                       02:12; the detailed route waited for the derivative's
                                       global route (shared lock) and ran 02:47 to 03:37 (46
                                       minutes at 8 threads, 0 violations, peak 40.7 GB)
``linen_cfe``, ECO stages              threshold swaps and ECO stage done (05:13); ECO route
                                       05:16 to 05:48; final stage waiting for the lock
``linen_cfe_fast``                     not started
``linen_cfe_g64``, synthesis to        placement, tree 02:00, repair 02:04, global route 02:47
global route                           (43 minutes at 8 threads)
``linen_cfe_g64``, detailed route      03:39 to 05:09 (86 minutes at 6 threads), 35,797
                                       violations after the first pass, 0 at the end; peak
                                       46.0 GB
``linen_cfe_g64``, ECO stages          70 threshold swaps and ECO stage done; ECO route
                                       running from 05:49
sign-off runs, ``make release``,       not started
``make handoff``
=====================================  ==========================================================

The machine's memory in use peaked at 46.7 GB (04:35 UTC, the derivative's
detailed route) of 48.3 GB, and no swap was used.

Release 1.0's databases, so far
-------------------------------

MD5 of the first eight hex digits, this run against release 1.0's record
(runs/release-1.rst)::

  base  6_place.odb        ffea7794  ffea7794
  base  7_cts.odb          ec742257  ec742257
  base  8_repair.odb       7a47a956  7a47a956
  base  10_route.odb       31e4c016  31e4c016
  base  11_eco.odb         50845179  50845179
  base  12_eco_route.odb   c97c28ee  c97c28ee

The base's ECO route (05:16 to 05:48 UTC, 28 minutes of routing at 8
threads, peak 42.1 GB) was read at 05:51. The rest (the base's final views, the faster revision's
rounds and final views, and both GDS) are compared with
``scripts/release_compare.py`` when the run has written them.

The derivative on the extraction
--------------------------------

The derivative's global route stage wrote attempt L's figures of run
g64-4 again, to the tenth of a picosecond (setup at SS -0.0 ps, hold at FF
+12.4 ps, spread 40.9 ps, no overflow). The threshold swap stage read the
detailed route's extraction and wrote (``11_eco_in_summary.txt`` and
``11_eco_swapped_summary.txt``)::

  before the swaps   setup SS -20.4 ps (TNS -85.6)   hold SS +16.4 ps   hold FF +3.8 ps
  after 70 swaps     setup SS  +3.8 ps (TNS   0.0)   hold SS +16.4 ps   hold FF +3.8 ps   SLVT 14.74%

Run g64-3 had read -140.4 ps at SS at the same point and -111.9 ps after
its 119 swaps. After the swaps the worst path at SS is
``dispatch_grant_q[53]`` to ``writeback_index[13]`` (+3.8 ps), and the
``cmd_ready`` path is third, at +10.8 ps. These are the flow's figures;
sign-off picks its own reference registers for the port budgets (in run
F1 it read every input path 17.2 ps worse than the flow), so the
``cmd_ready`` margin is not yet a sign-off figure.

Memory of the detailed route
----------------------------

The derivative's detailed route at 6 threads peaked at 46.0 GB, against
46.9 GB at 8 threads in run g64-3, and took 86 minutes against 60. A
scratch route of attempt L's database at 6 threads, stopped early, grew as
run g64-3's had at 8 threads, only more slowly (memory at five points of
the first pass: 15.3, 27.7, 33.3, 33.3 and 36.1 GB after 1:23, 3:33, 5:08,
7:16 and 9:36; g64-3: 15.7, 28.1, 33.6, 33.8 and 36.1 GB after 1:06, 2:37,
3:54, 5:32 and 7:14). The thread count therefore sets the route's time and
not its memory. The same route with ``MALLOC_ARENA_MAX=2`` (glibc's
allocator arenas limited to two) had done 30,000 of its 66,284 pin access
groups after 16 minutes, where the default had done all of them in 3.5,
and was stopped; that setting is not used.

How the run ended
-----------------

The run went on after the figures above were committed, until the session
stopped; its build folder was on a machine that has since been replaced,
so it was never resumed. What it printed after 05:51 UTC:

- 06:37: ``scripts/release_compare.py`` on the release build found every
  base line as release 1.0 (final.odb ae59cefc, final.def bbb4efe8,
  final.v 67cefc4a, GDS 14,866,440 records). The faster revision was in
  its rounds and was never compared.
- The derivative's final stage, in the flow's view on the routed
  extraction: setup at SS +4.3 ps, hold +6.4 / +6.2 ps at SS / FF.
  scripts/check_clock.py passed with a register spread of 58.5 ps at SS on
  the routed wires and the worst port register +26.2 ps from the mean;
  check_cells (53.7%) and scan_flush passed. Its ECO route at 8 threads
  peaked at 47.4 GB, and the machine used 72 MB of swap.
- Sign-off run G3 of the derivative (``make g64-signoff`` inside
  ``make signoff SIGNOFF_ARGS=--record``, at 8fe6dc5): SIGNOFF FAIL with 25
  groups passed. Slack, grid and ir failed only on their pending rows,
  under which nothing failed any more (setup at SS and TT, grid pins, ir).
  Its figures were written to the clone's runs/signoff.csv and are not in
  this repository.
- The base's sign-off run had started and ended unfinished at the stop.
  No release run and no hand-off run were made.

Release 1.1 is not made. Commit 780026c then mended two RTL defects
(run mend-1), so the three levels are laid out again from that RTL, and
this run is not resumed.
