Run g64-6: the derivative's ECO-stage placement failure found and mended
=======================================================================

``make signoff`` on a clean checkout of commit 4711636 stopped in the
derivative's ECO stage with ``[ERROR DPL-0033] detailed placement checks
failed`` (the placement check after the locked legalization, flow/eco.tcl).
Run g64-5 did not reach that stage. This run reaches it, reads the failing
cells, finds the cause and mends it.

Build to the global route stage
-------------------------------

``make g64-src`` and the copy's ``backend-groute`` target from an empty
build folder at commit c488a85 (flow and back end at 8 threads), alone on
the machine of 15 cores and 48 GB with 31 GB of swap added by hand: 13:39
to 16:23 UTC; the global route stage took 2 h 13 min (14:10 to 16:23). Its
step figures are those of run g64-5 to the tenth of a picosecond (setup SS -13.7 ps, TNS -34.4, hold FF
+2.1 ps, spread 67.6 ps, 108,731 cells after the second incremental route).

The build's own detailed route (``10_route``, 6 threads) started at 16:25
and was stopped at 16:53, with its first pass a fifth done after 12
minutes of it; at that pace the route could not end in the hours left.

Detailed route and ECO stage in a scratch folder
------------------------------------------------

Outside the build stages, a copy of the route step (the stage's
``detailed_route`` with ``-droute_end_iter 1``, which ran two passes)
routed the same 9_groute.odb at 12 threads: 35,805 violations after the
first pass (41 minutes, 44.9 GB at its peak) and 6,798 after the second,
the same counts as run g64-5 at 6 threads. Its database stood in for
10_route.odb, and the derivative's own flow/eco_swap.tcl and flow/eco.tcl
(the copy's, with the build's environment) ran on it at 8 threads.

The swap step listed 167 changes. 17 of them were not threshold swaps:
the resizer's ``-sequence vt_swap`` also sized cells up (INVx1 SLVT to
INVx2 LVT, BUFx6f to BUFx10, AND3x2 to AND3x4 and the like). The ECO stage
applies the list with odb's swapMaster before it takes its snapshot, so
each of those cells counted as kept, was locked in place around the
legalization, and stood wider than its place. The stage then stopped as
the clean checkout of 4711636 did on two machines::

  [WARNING DPL-0005] Overlap check failed (6).
   u_cfe/u_guest/_40843_ (INVx3_ASAP7_75t_SL) overlaps u_cfe/u_guest/_40760_ (INVx2_ASAP7_75t_L)
   u_cfe/u_guest/_55190_ (NOR2x1_ASAP7_75t_SL) overlaps u_cfe/u_guest/_40787_ (INVx3_ASAP7_75t_L)
   u_cfe/u_guest/_57380_ (XOR2x2_ASAP7_75t_L) overlaps rebuffer7957 (BUFx4_ASAP7_75t_SL)
   u_cfe/u_retire/_14267_ (OR2x2_ASAP7_75t_SL) overlaps u_cfe/u_retire/_14239_ (BUFx10_ASAP7_75t_SL)
   u_cfe/u_retire/_14382_ (AND2x4_ASAP7_75t_L) overlaps u_cfe/u_retire/_14319_ (BUFx12f_ASAP7_75t_SL)
   u_cfe/u_retire/_21737_ (AND3x4_ASAP7_75t_L) overlaps u_cfe/u_retire/_21736_ (AND3x4_ASAP7_75t_L)
  [WARNING DPL-0011] Padding check failed (6).
  [ERROR DPL-0033] detailed placement checks failed.
  Error: eco.tcl, 205 DPL-0033

Each overlap has a sized cell of the list on one side (_40760_, _40787_,
rebuffer7957, _14239_, _14382_, _21736_ and _21737_ are all in it with a
wider master). The six padding failures are the same six cells. The
probes of run g64-5 passed because they ran without a swap list.

The faster revision's rounds already undo every change of footprint in
their swap choice (its loop, now flow/swap_choice.tcl) and refuse one when
the list is applied; the base's and derivative's ECO stage did neither.

Mend (commit 65822a9)
-----------------------

- flow/eco_swap.tcl chooses its swaps with the same loop as the faster
  revision's rounds (flow/swap_choice.tcl, moved from eco/), which undoes
  each change of footprint and keeps that cell from the next pass.
- The list's application (``eco_swap``, now in flow/eco_common.tcl, used
  by flow/eco.tcl) refuses a master of another width or height by name,
  before any legalization.
- tests/eco_swap_fit.tcl, in ``make ci``: on the small case
  tests/cases/eco_swap_overlap.def with a list that holds a threshold swap
  and a size change written after _40760_'s, the list applied by master
  swaps alone and legalized with its cells locked fails the placement
  check with DPL-0033 (the failure that stopped the stage, on four cells instead
  of 100,000); the stage's application refuses the size change by name;
  the threshold swap stands and the check then passes. With the list
  application of commit c488a85 the test fails three of its six steps.

The placement check is unchanged, and no cell is left overlapping: a
change of size is either undone in the choice or stops the stage.

The stage with the mend
-----------------------

The same scratch folder, the copy laid out again from commit 65822a9
(``make g64-src``), 18:45 to 19:02 UTC: the swap step's first pass undid
17 changes of footprint and its second none, and it listed 156 threshold
swaps (setup at SS +9.2 ps after them on the extraction). The ECO stage
then applied the list, moved the 50 constant-output cells to their pins,
put no port register leaf buffer in, repaired 4 slew violations with 8
buffers and 4 hold endpoints with 4 buffers, legalized 62 changed cells
among the locked ones, and passed the placement check::

  eco: 62 changed cells, 88 more nets beside them
  eco: 12 new instances, 158 nets touched, wires taken off 88

  11_eco summary: setup SS -26.5 ps (TNS -61.9), hold SS +13.6 ps, hold FF +5.2 ps,
  100,817 cells, SLVT share 13.47%

Those figures time untouched nets on the two-pass route's extraction and
touched ones on their global routes' estimate; they are not the build's.
The ECO route, fix round, final views and sign-off did not run on this
database, and the build's own detailed route at 6 threads has not run to
its end on the mended RTL.

Not run
-------

- ``make signoff`` from a clean checkout with the mend. The base took 5 h
  15 min to its final views in run rebuild-1, the derivative 2 h 44 min to
  the end of its global route stage here, and both detailed routes and the
  ECO routes each take the machine's memory alone, so the whole target is
  longer than the hours that one run here has.
- The base's and the faster revision's ECO stages with the mend. The base's
  swap list of run rebuild-1 (27 changes) was not kept, so whether it held
  a change of footprint is not known; its stage passed the check at
  4711636. The faster revision's rounds already chose and applied their
  lists this way, so only the file that holds the loop moved for them.
