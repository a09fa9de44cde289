eco-1: timing ECO on a routed database that keeps the wires
==========================================================

Backend-11 repaired setup on backend-10's extraction and then routed the
whole block again, because the detailed router had not routed only the
touched nets. The new wires undid the repair (-98.9 ps at SS in sign-off S4).
These trials ran the new ECO stages (flow/eco_swap.tcl, flow/eco.tcl,
flow/eco_route.tcl of commit 0db40ea and their drafts) on copies of
backend-11's routed database (``12_eco_route.odb``, no fill), in scratch
folders, before the backend-12 rebuild. No sign-off run was made on them.

Threshold swaps
---------------

``repair_timing -setup -sequence vt_swap`` on the extraction, with 20 ps of
margin, swaps LVT cells on the failing paths to their SLVT twins, which have
the same footprint and pins. The flow's own report on the extraction, read
once per corner::

  before   slow setup_wns -98.9   slow setup_tns -4694.4   fast hold_wns -4.1   slvt_share 14.90%
  swapped  slow setup_wns -20.8   slow setup_tns -1728.3   fast hold_wns -4.1   slvt_share 15.16%   (221 cells)

A first draft with pin swaps allowed read -4.5 ps after 215 swaps. We did not
find why the two runs differ by 16 ps, and pin swaps stay out because they
change connections.

The draft then counted 757 signal nets without wires before routing, where
the input had none. ``dbInst::swapMaster`` from Tcl on one AND2x2 kept all
three of its nets' wires, so the wires were lost in the resizer's own swap.
The swaps are therefore chosen in one session (flow/eco_swap.tcl, which
writes ``11_swap.tcl``) and applied with ``swapMaster`` in the next
(flow/eco.tcl), which stops if any net has lost its wire. Applied that way
the report reads -23.0 ps (TNS -1,860 ps) with every wire in place.

Without global routes loaded, the resizer's swap crashed::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)

flow/eco_swap.tcl now loads them (``estimate_parasitics -global_routing``)
before the extraction is read.

Buffers and their nets
----------------------

After the swaps, ``repair_design`` on the extraction found 57 slew misses
and put in 118 buffers, and hold repair at FF put in 5 (hold -4.1 ->
+0.8 ps). The new cells were legalized among locked neighbours. Only the
nets whose pins changed or moved lose their wires, together with the nets
of the cells beside a new cell, since the router needs access to their
pins:

======================================  ============  ==============
neighbours freed                        extra nets    nets routed
======================================  ============  ==============
every cell within 2 um                  8,497         8,682
same row within 0.3 um (kept)           278           463
======================================  ============  ==============

Detailed route of the changes
-----------------------------

With 463 nets free and 85,000 nets' wires kept (8 threads, about 38 GB),
the first pass stopped at 40% on a net that the ECO had not touched::

  [ERROR DRT-1231] Pin u_lookup/gen_bank_read\[8\].word\[41\]$_DFF_P_/SE does not have access point

The pin sits in the south strip, with no new cell within 2 um, on a 33-load
scan-enable net. flow/eco_route.tcl now reads the pin from its own log,
takes the wires off that net and calls the router again in the same
session, three times at most. The second attempt passed the same point,
and the counts were::

  Completing 40% with 1139 violations.   (first attempt, then DRT-1231)
  [INFO DRT-0199]   Number of violations = 4267.   (end of the first pass, second attempt)
  Completing 50% with 3540 violations.   (second pass)

against 25,459 after the whole block's first pass in backend-10. The second
attempt carries the first attempt's markers, so its count starts at 1,139.
The trial was stopped in its second pass to free memory for backend-12's
detailed route, so whether it converges, and the timing on the new wires,
were not seen here.

Before and after
----------------

=======================  ===============  ===================  =================
figure (flow's report)   backend-11       after the swaps      after the buffers
=======================  ===============  ===================  =================
setup WNS at SS (ps)     -98.9            -23.0                not timed on routes
setup TNS at SS (ps)     -4,694.4         -1,860.0
hold WNS at FF (ps)      -4.1             -4.1                 +0.8 (estimate)
SLVT share               14.90%           15.16%               15.14%
cells                    85,436           85,436               85,559
=======================  ===============  ===================  =================

Not run: a converged detailed route of the changes, its extraction and a
sign-off run.
