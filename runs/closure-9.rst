closure-9: the 888.9 ps families at placement, RTL or sizing
============================================================

The faster revision cannot change the RTL, so every path family that misses
888.9 ps at placement by more than threshold swaps and sizing can recover
has to be fixed in the base's RTL. Closure-8 left the dispatch stage A
buffer address as the worst family (-35.9 ps), with the dispatch pick,
``cmd_ready`` to ``cmd_data``, ``axi_arready`` and the write-back index
behind it.

We placed the RTL of commit 92812d9 with ``make flow-report`` in a scratch
folder (4 threads) and ran ``repair_timing -setup`` on the placed database
at 888.9 ps with the moves that an ECO round may make: sizing and threshold
swaps, no pin swaps, cloning, buffering or buffer removal. Nothing was
saved back.

=========================  ==================  ==========  ===========  ================
888.9 ps at placement      before              swaps and   swaps and    with buffers,
                                               sizing, 0   sizing,      margin 100 ps
                                                           40 ps
=========================  ==================  ==========  ===========  ================
WNS / TNS (ps)             -37.1 / -1,895.9    +0.2 / 0    +40.1 / 0    +100.1 / 0
cells touched (of 81,474)                      32          124          485
SLVT share                                     16.3%       16.4%        16.4%
stage A ``raddr_in``       -21.0               +0.2        +40.8        +100.4
=========================  ==================  ==========  ===========  ================

The 40 ps margin covers the run-to-run noise of about 40 ps on a single
path that closure-8 measured. The remaining misses sit on undersized cells
that the flow's placement repair, which works at 925.9 ps only, leaves in
place: an AND3x1 on the dispatch pick driving 25 fF, the ``cmd_ready`` port
buffer with 35 fF and four BUFx2 levels behind a NOR2x1, three overloaded
buffers on retire's head to ``cmd_guest``, and an AND3x1 on the register
ring's trap read.

A trial RTL change for stage A, the write-back index, ``axi_arready`` and
the tail trap payload passed lint, the bench (11 runs), the four-state run
and the latency check, and moved single families by 40 to 100 ps between
two placements of the same logic. It saved little ECO effort (18 and 103
cells for the same two margins), so it was not taken into the RTL.

Decision: no RTL change for the 888.9 ps margin. Sizing and threshold swaps
recover every family at placement within the faster revision's limits.

On the routed base of run backend-12 (``make final-888``), the families that
miss at 888.9 ps are ``u_guest/s3_valid`` to the tail clock gates' enables
(-27.7 ps) and ``fetch_blocked_q`` to ``reads_total`` (-12.1 ps), 39
endpoints and TNS -308.8 ps in all (runs/backend-12.rst).

Not run: the clock tree, routing and sign-off on the trial RTL.
