correlation-1: wire values of the global-route estimate
=======================================================

Backend-10's global route read setup at SS as met (+0.2 ps), and the
extraction of the same netlist after detailed routing read -95.8 ps (TNS
-6,699 ps, 266 endpoints), which sign-off confirmed. Every repair before
routing works on the estimate, so it left those paths alone. The estimate
(``estimate_parasitics -global_routing``) multiplies each global-route
segment by the layer values of the platform's setRC.tcl, which were fitted
on other designs. We fitted them again to this block's extraction.

Cause
-----

On the worst path (``u_guest/status_select[28]`` to
``u_guest/status_word[6]``, a chain of BUFx2 with ten loads each) the
estimate and the extraction agree on the clock skew to within 2 ps, but the
data path took 794 ps in the estimate and 900 ps in the extraction. Each
BUFx2 net carries 4 to 7 fF more in the extraction, and up to 550 ohm
more. The wire lengths agree (global route 116.5 um, detailed route
120.9 um on ``u_guest/_11168_``), but the detailed router places 123 vias on
that net against 71 in the global route, and the net runs through the
densest part of the block, so its coupling is higher than the average.

Over all nets, the detailed route has 0.90 times the global route's vias
on two-pin nets and 1.35 times on nets of 6 to 12 pins. The extraction
takes 17.2 ohm per cut on V1 to V3, 11.8 on V4 and V5 and 8.2 above, the
same values as the estimate and as sign-off's own extraction.

Method
------

- Extracted nets: backend-10's ``11_eco_in.spef`` (flow/eco.tcl on
  ``10_route.odb``, OpenRCX with ``rcx_patterns.rules``, one model for
  every corner); total capacitance, coupling included, and the sum of the
  resistors of each net.
- Global-route layer lengths: exactly the lengths that the estimate uses,
  read from ``9_groute.odb`` by running the estimate with one layer at
  1 fF/um and 1 kohm/um and the others at 1e-10, and the via count with
  every via at 1 kohm.
- Routed layer lengths and vias: from the DEF of ``10_route.odb``.
- Least squares, without intercept, of each net's extracted capacitance on
  its global-route layer lengths, and of its extracted resistance, less the
  estimate's own via resistance, on the same lengths. Nets of 2 um or more.

The fit over all 47,658 signal nets reads the nets of the guest state
6 to 9% light and most other units 3 to 15% heavy, so it moved the worst
path by 27 ps only. The values that the flow now uses are fitted on the
4,606 guest-state nets that have five loads or more, which carry every
failing path:

=====  ==================  ==================  ================  ===============
layer  R before (ohm/um)   R after (ohm/um)    C before (fF/um)  C after (fF/um)
=====  ==================  ==================  ================  ===============
M2     46.2                39.2                0.185             0.178
M3     36.3                38.2                0.154             0.171
M4     20.3                20.4                0.189             0.213
M5     19.3                22.0                0.172             0.212
M6     11.9                10.2                0.176             0.214
M7     12.5                13.7                0.147             0.209
=====  ==================  ==================  ================  ===============

For reference, the fit on all signal nets gave M2 28.6 and 0.144, M3 35.2
and 0.156, M4 21.2 and 0.209, M5 19.8 and 0.181, M6 11.4 and 0.210, M7
13.2 and 0.195. A fit of the same extraction on the routed lengths, with a
term for each via, gave 0.033 fF a via and M4 at 18.2 ohm/um and
0.193 fF/um.

The placement estimate (``set_wire_rc``) gets the guest nets' capacitance
and resistance per um of global route with their vias included, 37.6
ohm/um and 0.195 fF/um (was 32.3 and 0.173). Clock nets read lighter in
the extraction than in the estimate (0.89 times its capacitance and 0.80
times its resistance), so the clock value is the wire alone on the 170
clock nets of 50 um and more: 18.0 ohm/um and 0.177 fF/um, where M5's
old values, which the flow used, were 19.3 and 0.172. The via values stay
as they are: ``set_layer_rc -via`` also writes the via resistance that
OpenRCX reads, and the flow's extraction must stay equal to sign-off's.
Both read_constraints and read_backend_constraints (flow/common.tcl and
flow/backend.tcl) now set the same values. The layer values do not reach
the extraction: ``10_route.odb`` extracted as flow/finish.tcl does, after
the new read_backend_constraints, gave a SPEF that equals
``11_eco_in.spef`` line for line below its date.

Results
-------

``9_groute.odb`` timed with ``estimate_parasitics -global_routing``, before
and after, against ``10_route.odb`` with ``11_eco_in.spef`` read by
``read_spef -corner`` for slow and for fast. Each was a session of its own
in a scratch folder (OpenROAD 26Q2, 2 threads) with the stage scripts'
loading and constraints, those of commit 92812d9 before and this change
after:

=====================  ===============  ==============  ==========
figure                 estimate before  estimate after  extraction
=====================  ===============  ==============  ==========
setup WNS SS (ps)      +0.2             -61.8           -95.8
setup TNS SS (ps)      0.0              -8,760.0        -6,699.1
failing endpoints SS   0                412             266
hold WNS FF (ps)       +12.1            +6.2            +2.6
hold WNS SS (ps)       +18.0            +27.2           +0.6
=====================  ===============  ==============  ==========

The worst setup endpoints at SS of the extraction, each timed in all three
(slack in ps):

===========================================  ===============  ==============  ==========
endpoint                                     estimate before  estimate after  extraction
===========================================  ===============  ==============  ==========
u_guest/status_word[6]                       +15.8            -61.8           -95.8
u_guest/status_word[9]                       +26.2            -52.8           -81.1
u_guest/pointers_word[45]                    +24.9            -40.6           -67.0
u_guest/status_word[8]                       +44.0            -36.5           -64.4
u_guest/pointers_word[38]                    +24.3            -42.7           -60.7
u_guest/g_guest[0].size_q[2]                 +3.7             -42.9           -52.2
u_guest/g_guest[0].size_q[3]                 +7.9             -43.5           -52.1
u_guest/pointers_word[35]                    +36.1            -26.9           -50.4
u_guest/pointers_word[36]                    +32.3            -37.0           -47.0
u_guest/g_guest[21].size_q[0]                +5.8             -40.9           -46.1
u_guest/tail_trap_index[2]                   +1.9             -58.8           -44.6
===========================================  ===============  ==============  ==========

Over the extraction's 40 worst setup endpoints the estimate now lies 10.6
ps on the optimistic side on average (64.0 before), and 34 of them lie
within 15 ps of the extraction (none before). The worst error is 34 ps, on
the status word chain.

The worst hold endpoints at FF of the extraction:

===========================================  ===============  ==============  ==========
endpoint                                     estimate before  estimate after  extraction
===========================================  ===============  ==============  ==========
u_trap/u_ram/u_macro/wd_in[144]              +21.7            +33.8           +2.6
u_lookup/u_domain_bank_1/u_macro/addr_in[1]  +15.7            +15.1           +6.1
u_lookup/u_stream_bank_3/u_macro/addr_in[4]  +26.3            +33.7           +8.2
u_fetch/r_data_q[224]                        +17.5            +16.8           +8.4
u_fetch/fill_data[85]                        +15.7            +12.7           +8.6
u_guest/g_guest[42].tail_q[13] (SI)          +12.1            +6.2            +8.7
u_guest/g_guest[32].dispatch_two             +16.5            +13.9           +10.0
===========================================  ===============  ==============  ==========

The other way round, the estimate's own 40 worst setup endpoints timed
with the extraction: after, it reads them 10.5 ps pessimistic on average,
21 within 15 ps and at worst 46 ps low (the command buffers' read enables
``u_cmdbuf/g_bank[*].u_*/u_macro/ren_in`` and ``u_guest/writeback_index``);
before, 31.0 ps optimistic, 3 within 15 ps and at worst 59 ps high.

Of the extraction's 30 worst hold endpoints at FF, 28 lie within 15 ps
of it before and 27 after. The others are SRAM inputs, which read up to
31 ps too optimistic after (19 before). The estimate's own 30 worst hold
endpoints after all lie within 12.4 ps of the extraction.

The worst path, as the timer printed it (estimate after, then
extraction)::

     10   36.3  203.9  106.8  727.3 ^ u_guest/_33938_/Y (BUFx2_ASAP7_75t_SL)
     10   32.0  183.9  112.0  839.3 ^ u_guest/_33939_/Y (BUFx2_ASAP7_75t_SL)
     10   33.3  190.8  119.7  958.9 ^ u_guest/_33940_/Y (BUFx2_ASAP7_75t_SL)
     10   33.7  189.8  138.4 1097.4 ^ u_guest/_33941_/Y (BUFx2_ASAP7_75t_SL)
                             -61.8   slack (VIOLATED)

     10   36.5  205.8  107.2  671.2 ^ u_guest/_33938_/Y (BUFx2_ASAP7_75t_SL)
     10   31.8  183.7  114.0  785.2 ^ u_guest/_33939_/Y (BUFx2_ASAP7_75t_SL)
     10   36.3  209.4  122.4  907.6 ^ u_guest/_33940_/Y (BUFx2_ASAP7_75t_SL)
     10   35.9  203.3  155.9 1063.5 ^ u_guest/_33941_/Y (BUFx2_ASAP7_75t_SL)
                             -95.8   slack (VIOLATED)

The extraction as flow/eco.tcl logged it::

  [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
  [INFO RCX-0045] Extract 85310 nets, 970730 rsegs, 970730 caps, 1464920 ccs

Open points
-----------

- The estimate stays optimistic on the longest chains (34 ps on
  ``status_word[6]``): layer values cannot follow the via count per pin or
  the coupling of one crowded region.
- It is now pessimistic elsewhere: setup TNS at SS reads 8.8 ns against
  6.7 ns, 412 endpoints fail against 266, and the SRAM read enables read
  up to 46 ps too low. Repair before routing will therefore add some
  buffers and upsizing that the extraction would not need.
- Clock nets use the same layer values at global route. The clock arrives
  50 to 58 ps later there than in the extraction (31 ps with the old
  values). Skew, which sets slack, agrees to within 4 ps on the worst path,
  and the SDC's port budgets follow the mean arrival.
- Not checked: the placement estimate against the extraction (the new
  ``set_wire_rc`` values come from global-route lengths, not Steiner
  trees); the values at TT; any rebuild with the new values.
