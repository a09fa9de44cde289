Run g64-5: the derivative of the mended RTL towards its ECO stage
==================================================================

On two machines, ``make signoff`` on a clean checkout of commit 4711636
stopped in its third part, in the derivative's ECO stage::

    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco.tcl, 205 DPL-0033
    make[2]: *** [mk/backend.mk:89: build/g64/src/build/backend/11_eco.odb] Error 1

Line 205 of flow/eco.tcl was the placement check after the legalization of
the ECO's changes, in which every cell that kept its footprint is locked.
The ECO stage of ``linen_cfe_g64`` had not run on the mended RTL or on the
grid of commit 5945d54 before. This run builds the derivative from an empty
build folder at commit 4711636 to reach that stage and read the failing
cells. It did not reach it: the detailed route was still running when the
run had to end.

Build
-----

``make g64-final`` from an empty build folder at 07:11 UTC, at the pinned
thread counts (8 for the flow and the back end, 6 for the detailed route),
alone on a machine of 15 cores and 48 GB with 31 GB of swap added by hand.

======================  ===============  ==============================================
stage                   ended (UTC)      result
======================  ===============  ==============================================
synthesis to scan       07:21
placement               07:26
clock tree              07:34
repair                  07:44
global route stage      10:05            2 h 21 min; figures below
detailed route          not ended        35,805 violations after the first pass (about
                                         89 minutes, 45 GB), 6,798 after the second
                                         (about 75 minutes); third pass running at 12:54
======================  ===============  ==============================================

The global route stage's step figures (its log, on the estimate of the
routes as they stood after each step)::

  routed           setup SS -60.5 ps (TNS  -845.8), hold FF -5.3 ps, spread SS 56.4 ps, 106232 cells
  repair_design    setup SS -34.7 ps (TNS  -799.5), hold FF -5.3 ps, spread SS 56.4 ps, 107771 cells
  repair_setup     setup SS  +0.7 ps (TNS     0.0), hold FF -5.3 ps, spread SS 56.4 ps, 107790 cells
  repair_hold      setup SS  +0.7 ps (TNS     0.0), hold FF 13.1 ps, spread SS 56.4 ps, 108004 cells
  rerouted         setup SS -16.3 ps (TNS   -61.5), hold FF  7.9 ps, spread SS 58.4 ps, 108004 cells
  balanced         setup SS -58.5 ps (TNS -1049.1), hold FF -6.8 ps, spread SS 67.6 ps, 108093 cells (89 delay cells)
  second_repair    setup SS  +0.4 ps (TNS     0.0), hold FF  6.6 ps, spread SS 67.6 ps, 108731 cells
  second_routed    setup SS -13.7 ps (TNS   -34.4), hold FF  2.1 ps, spread SS 67.6 ps, 108731 cells

The second incremental route left no gcell over capacity.

Probes of the ECO stage's placement steps
-----------------------------------------

While the detailed route ran, copies of the derivative's flow/eco.tcl ran
in a scratch folder outside the build stages, each with the placement
check after every legalization caught and printed. They leave out what
needs the detailed route: the threshold swap list and the extraction (the
global routes' estimate stands in for it, and on 8_repair.odb the
placement estimate).

=========================================  ==================================================
input and change                           result
=========================================  ==================================================
8_repair.odb, placement estimate           input legal; 50 constant output cells moved; no
                                           leaf buffer; check after the legalization passes
9_groute.odb, global routes' estimate      input legal; 50 constant output cells moved; no
                                           leaf buffer; 3 slew buffers on 2 nets, 1 hold
                                           buffer; check passes
9_groute.odb, port register bound lowered  416 leaf buffers placed by ``insert_buffer``;
to 12 ps so that leaf buffers go in        check passes
9_groute.odb, slew and capacitance margin  2,821 slew buffers on 1,314 nets, 190 cells
40%, hold margin 12 ps                     resized, 34 hold buffers; check passes
=========================================  ==================================================

The kit's 212 pairs of LVT and SLVT masters that the database holds have
the same width, height, site and symmetry (read with odb), so a threshold
swap of the list cannot change a footprint. So neither the number of
repair buffers nor resized cells breaks the check on this database. What
these probes leave is what only the routed database has: the detailed
route's state and the repairs chosen on its extraction. The failure is not reproduced, and its cause
is not known.

Change
------

The ECO stages (flow/eco.tcl, flow/eco_fix.tcl and the faster revision's
sizing rounds) now run their placement check through
``check_eco_placement`` (flow/eco_common.tcl). It still stops the stage on
a failure, and then keeps the check's report, the failing cells by kind in
JSON (``reports/<stage>_placement.json``), and the database as it stood
(``<stage>_placement_failed.odb``) in the stage's folder. Tried on a copy
of this run's 9_groute.odb with one inverter put on top of another by
hand: the check reported the overlap (and that cell's padding), the stage
stopped with DPL-0033, and both files were written; on the same database
unchanged it passed and wrote neither.

Not run
-------

- The detailed route to its end, the threshold swaps, the ECO stage on the
  routed database, the ECO and fix routes, the final stage and
  ``make g64-signoff``. The detailed route alone looks to need well over
  the 86 minutes that run release-2's took on the unmended RTL.
- The base's and the faster revision's ECO stages with the new check
  procedure: their build is gone. The procedure runs the same check with a
  report file added, so their placement is unchanged by it; that rests on
  reading, not on a run.
