Run g64-3: the derivative's third pass
======================================

We took the second pass's repaired database (the patch's tree and repair
stages, unchanged since run g64-2) through three new forms of the global
route stage, H, I and J, each in a copy of the patched sources at 6 threads.
Two ran side by side, so their stage times are not comparable with g64-2's.
The stage at the commit of this record is J's. Its database went on through
the detailed route, the ECO stages and the final stage in the project's own
build folder.

What g64-2 left open at global route
------------------------------------

Attempt F of run g64-2 stopped because its incremental route after the hold
repair left one gcell one track over capacity::

  violation type: Horizontal congestion
  comment: capacity:23 usage:24 overflow:1
  bbox = (213.7500, 127.6800) - (214.3200, 128.2500) on Layer -

With overflow allowed (attempt G) the same route took setup at SS from
-54.0 to -144.5 ps. The worst paths of H after its incremental routes show
what that loss is. The incremental router keeps every route that it does
not have to change and cannot rip them up, so in the crowded guest band it
threads a changed net around them. One net of the register ring's address
decode came out with a 295 ps stage, and a guest state net with a 343 ps
stage, both on 1 to 26 fF of pin load::

     4   57.9   19.6   61.0  754.2 v u_cfe/u_regring/u_engine/wire2232/Y (BUFx16f_ASAP7_75t_L)
     4   26.0   46.4  295.4 1049.6 v u_cfe/u_regring/u_engine/wire2231/Y (BUFx16f_ASAP7_75t_L)

The same detours are the 36 slew violations left on H's last estimate
(worst ``wire2231/A``, 584.2 ps). A whole route has rip-up rounds and
shares the band out again, so it has no such detours, but it moves every
net, the clock's top tree included.

Attempts
--------

=  ==============================================  ============================================
   stage                                           outcome
=  ==============================================  ============================================
H  repairs, hold repair without a bound, whole     -122.5 ps at SS, hold FF 0.0 ps, spread
   route, second repair, incremental route, slew   32.1 ps, 0 gcells over; the slew repair at
   repair at 20% and incremental route, branch     20% and its incremental route took setup
   balance, slew repair, incremental route         from -42.4 to -140.0 ps
I  branch balance on the first route, then the     setup repair reached only -67.1 ps (H:
   repairs and incremental routes                  -54.0 ps); the hold repair then ran 25
                                                   minutes at -15.9 ps on a scan input and was
                                                   stopped
J  as H up to the second repair, balance before    -163.4 ps at SS on the cmd_ port path, hold
   it, no slew repair at 20%                       FF -3.2 ps, spread 58.5 ps, 0 gcells over
=  ==============================================  ============================================

The step figures (``global_route: <step>`` in each log) were::

  H  routed           setup SS -175.6 ps (TNS -30588.2), hold FF -68.4 ps, spread SS 129.8 ps
  H  repair_setup     setup SS -54.0 ps (TNS -412.6), hold FF -79.5 ps, spread SS 129.8 ps
  H  repair_hold      setup SS -54.0 ps (TNS -477.9), hold FF -2.9 ps, spread SS 129.8 ps
  H  rerouted         setup SS -143.0 ps (TNS -28783.6), hold FF -8.2 ps, spread SS 126.4 ps
  H  second_repair    setup SS -24.0 ps (TNS -54.5), hold FF 6.4 ps, spread SS 126.4 ps
  H  second_routed    setup SS -42.4 ps (TNS -503.0), hold FF 6.4 ps, spread SS 126.4 ps
  H  last_repair      setup SS -140.0 ps (TNS -1265.1), hold FF 3.8 ps, spread SS 125.8 ps
  H  balanced         setup SS -83.3 ps (TNS -4314.1), hold FF 0.0 ps, spread SS 32.1 ps
  H  final            setup SS -122.5 ps (TNS -4135.2), hold FF 0.0 ps, spread SS 32.1 ps

  I  balanced         setup SS -189.4 ps (TNS -38350.0), hold FF -15.9 ps, spread SS 41.3 ps
  I  repair_setup     setup SS -67.1 ps (TNS -1311.4), hold FF -28.1 ps, spread SS 41.3 ps

  J  rerouted         setup SS -143.0 ps (TNS -28783.6), hold FF -8.2 ps, spread SS 126.4 ps
  J  balanced         setup SS -164.6 ps (TNS -34338.5), hold FF -2.7 ps, spread SS 37.5 ps
  J  second_repair    setup SS -65.3 ps (TNS -1690.1), hold FF 15.0 ps, spread SS 37.5 ps
  J  second_routed    setup SS -163.4 ps (TNS -24559.7), hold FF -3.2 ps, spread SS 58.5 ps

H and J are the same stage up to ``rerouted``, and at a fixed thread count
they gave the same figures line for line. The first whole route gave the
same figures at 6 threads as g64-2's at 8.

What the attempts show
----------------------

- The hold repair needs no bound. Without one it took hold at FF from
  -79.5 to -2.9 ps with about 1,100 buffers, and the whole route after it
  routed them without overflow in 10 rip-up rounds (4.6 minutes), leaving
  hold at FF at -8.2 ps. The second hold repair of J left +15.0 ps.
- The balance works on the routes that it reads and holds through
  incremental routes: 129.8 to 32.1 ps in H and 126.4 to 37.5 ps in J, with
  247 to 291 delay cells. In J one incremental route after it moved a
  branch end from 539.7 to 560.6 ps (58.5 ps). The balance's database edits
  no longer stop the repair after them: a placement estimate ahead of the
  global route estimate clears the nets that they leave marked (EST-0104 in
  g64-2).
- Setup repairs well on a whole route (-143.0 to -24.0 ps in H), and every
  incremental route after a repair gives some of it back. The command port
  path from ``cmd_ready`` to the ``cmd_`` registers' hold selects loses the
  most: it was the worst path after every whole route and after J's last
  incremental route (``u_retire/cmd_guest[1]``, -163.4 ps), since its nets
  cross the guest band for 210 to 280 um and each route gives them other
  detours.
- A balanced clock leaves the setup repair less to work with: with the
  balance first (I) or before the second repair (J), the repair ended 13 to
  41 ps worse than on the unbalanced clock of the same routes.
- A slew repair at 20% margin after the last whole route added 440 cells in
  the guest band and cost 98 ps of setup in H. J ends on the repair at 10%,
  and the ECO stage repairs slew on the extraction.

The command port path is the one that no global route order fixes. It is a
structural miss of the derivative's output stage, and the fix is a
registered ``cmd_ready`` at the port in the derivative's top.
