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

A registered command output stage
---------------------------------

A skid stage in the derivative's top was written and run on the 64-guest
bench in a scratch copy: an output register of 270 flops that drives the
``cmd_`` pins and takes ``cmd_ready`` on its hold select, and a second
register of 270 flops behind a clock gate, whose empty flag is
``u_cfe``'s ``cmd_ready``. Throughput stayed at 2,000 and 1,000 commands a
kcycle and the buffer-to-pin latency went from 6 to 7 cycles. Three runs of
the bench failed on it as the bench stands::

  GUEST_STATUS 0000000000160401 of guest 1 with cmd_ready low: expected 8 buffered and 22 in the pipeline
  head write 3 of guest 5 answered status 0, expected 3
  AR for guest 9 index 32, beyond tail 32

``u_cfe`` counts a command as gone when the stage takes it, so the head,
the pipeline count and the output credits run up to four commands ahead of
the pins. Worse, an ownership write can then be answered while commands
looked up on the old grant still wait in the stage, which breaks the
interface's barrier rule. Both change the interface specification, so the
stage was not taken. A stage that keeps the rules has to tell ``u_cfe``
when it is empty, which changes ``linen_cfe``'s ports and with them the
48-guest netlist, or the output queue and the ``cmd_`` registers have to be
placed against the east edge together, as the plan draws them.

Detailed route, ECO stages and final stage
------------------------------------------

J's database went through the rest of the back end at commit 7e19ed3 in
the project's build folder (``make g64-final``). The detailed route was
meant to run at 6 threads, but it ran at 8 and under the shared lock: the
back-end stage rule expanded the lock and the thread count when make
defined it, so the route's own values never applied. Commit 7e19ed3 fixes
the rule, and a dry run of the stage now prints ``flock -x`` and
``-threads 6``. The peak at 6 threads is therefore still not measured.

=====================  ==========  ===========  ==================================================
stage                  time        peak         result
=====================  ==========  ===========  ==================================================
detailed route         60 min      46.9 GB      34,428, 5,117, 3,628, 102, 2, 2, 0 violations
extraction and swaps   6 min                    119 threshold swaps; setup at SS -140.4 to -111.9 ps
ECO                    3 min                    50 constant output cells moved to their pins; 20
                                                slew violations, 42 buffers; no hold violation;
                                                no port register leaf buffer
ECO route              37 min      47.8 GB      267 nets routed again; 1,875 violations after the
                                                first pass, 0 after the eighth
final                  9 min                    setup SS -110.4 ps, hold +15.9 / +7.6 ps at SS / FF
=====================  ==========  ===========  ==================================================

Both routes ran at 8 threads within 0.5 GB of the machine's 48.3 GB, with
the swap file that an earlier pass added holding the rest.

The back end's own checks on the final views (``make g64-signoff``)::

  check_cells: 101955 cells, 87057 LVT, 14898 SLVT, SLVT share 14.61% (limit 25%)
  check_cells: core 57319 um2, keep-out 1929 um2, cells and macros 29925 um2, utilization 54.0% (limit 70%)
  check_clock: core_clk slow: 17367 registers, insertion mean 473.6 ps, min 447.4, max 517.4, skew 70.0, worst clock slew 30.9 ps
  check_clock: core_clk slow: 812 port registers, 447.4 to 512.4 ps, worst offset +38.9 ps (u_cfe/u_guest/s3_select\[35\]$_DFFE_PP_), limit 46.3 ps
  check_clock: PASS

The register spread at SS on the routed wires came down from 128.4 ps (G1)
to 70.0 ps, and the worst port register from +79.3 to +38.9 ps.

Sign-off run G2
---------------

``make g64-signoff SIGNOFF_ARGS=--record`` at commit 7e19ed3 with the
patch's stage of this record, 22:48 to 23:43 (the CI run of 7e19ed3 on a
clean clone shared the machine for its first 13 minutes, 10 of 10 passed).
The latency check and the back end's own checks passed, and the command
said::

  SIGNOFF FAIL linen_cfe_g64 (not signed off): 23 passed; failed: grid, ir, slack, clocks, electrical

Three of the five failed groups failed only on pending rows that no longer
had a failure under them (hold, slew and port skew), so hold, slew and the
port registers now pass::

  fail pending/hold/*: nothing fails under the pending row linen_cfe_g64:slack:hold/*: remove the row
  fail pending/slew/*: nothing fails under the pending row linen_cfe_g64:electrical:slew/*: remove the row
  fail pending/port_skew/*: nothing fails under the pending row linen_cfe_g64:clocks:port_skew/*: remove the row

The misses that remain::

  fail setup/func/SS: -0.11041 ns (at least 0), cmd_ready to u_cfe/u_retire/cmd_guest[0]$_DFFE_PP_/D; 286 of 37981 endpoints miss
  fail setup/func/TT: -0.011703 ns (at least 0), cmd_ready to u_cfe/u_retire/cmd_guest[8]$_DFFE_PP_/D; 5 of 37981 endpoints miss
  fail pins: 494 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_route_delay_1/VDD, ...
  error run: the current of clkbuf_route_delay_1, clkbuf_route_delay_2, clkbuf_route_delay_3 and 244 more cannot be counted, since their supply pins are on no supply net

Nearly every setup miss starts at ``cmd_ready``. A report of the 1,500
worst endpoints at SS on the final views, in the flow's own session, gave
285 failing endpoints: 267 ``cmd_`` registers and 18 of the output queue's
counters, credits and row clock gates, which ``cmd_ready`` also selects.
From registers alone, five of those also miss: ``credit_pending[3]``
(-7.2 ps), ``credit_return[1]`` (-2.8 ps), the row clock gate enables of
``g_bank[1].g_row[10]`` (-2.8 ps) and ``g_bank[1].g_row[0]`` (-0.8 ps), and
``credit_return[0]`` (-0.8 ps), all in the retire unit. From the other
inputs the worst is +15.9 ps (``u_guest/db_main_select[55]``). The worst path, from sign-off's report (times in
ns)::

                              0.3704    0.8792 v input external delay
     1    2.6951    0.0166    0.0046    0.8838 v cmd_ready (in)
     1   36.6563    0.0128    0.0197    0.9035 v input1231/Y (BUFx12f_ASAP7_75t_SL)
     3   35.4687    0.0283    0.1181    1.0216 v u_cfe/u_retire/wire6244/Y (BUFx16f_ASAP7_75t_SL)
     1    1.1309    0.0208    0.1193    1.1409 v u_cfe/u_retire/rebuffer15187/Y (BUFx6f_ASAP7_75t_SL)
     3    4.5423    0.0185    0.0284    1.1693 v u_cfe/u_retire/_14475_/Y (OR2x6_ASAP7_75t_SL)
     2    2.9823    0.0091    0.0190    1.1883 v u_cfe/u_retire/_14476_/Y (BUFx12f_ASAP7_75t_SL)
     8   19.8295    0.0176    0.0174    1.2058 v u_cfe/u_retire/_21616_/Y (BUFx12f_ASAP7_75t_SL)
     1   29.3781    0.1395    0.1034    1.3092 v u_cfe/u_retire/_21811_/Y (OA211x2_ASAP7_75t_SL)
     1    2.6020    0.0906    0.1023    1.4115 ^ u_cfe/u_retire/_21812_/Y (AOI21x1_ASAP7_75t_SL)
                                        1.4121   data arrival time

The two long wires to ``output_free`` (``_14475_``) and the hold select
take 237 ps between them.

The grid and IR groups failed on the branch balance's 247 delay cells. They
are made in the database, and the global route stage had no
``global_connect`` after them, as the tree stage has after its own. The
patch now connects them right after the balance, before it marks them
do-not-touch, since ``global_connect`` skips such a cell. In a session on
G2's final database::

  gc: supply pins on no net before 494
  gc: supply pins on no net after global_connect with the cells do-not-touch 494
  gc: supply pins on no net after 0

The database has not been built again with the fix, so G2's grid and IR
groups stay failed, with IR not measured. LVS passed with them, since their supply pins abut the rails.

==========================================  ==========================  ==========================
figure                                      G1 (first pass)             G2 (this pass)
==========================================  ==========================  ==========================
setup at SS / TT / FF, func                 -92.2 / +12.1 / +70.3 ps    -110.4 / -11.7 / +39.4 ps
failing endpoints at SS                     485                         286 (5 not from cmd_ready)
hold at SS / TT / FF                        +25.6 / -3.9 / -21.2 ps     +15.9 / +13.4 / +7.6 ps
pins over the slew limit at SS              185 (worst 612.7 ps)        0 (worst 316.6 ps)
worst port register from the mean at SS     79.3 ps, 4 of 810 over      38.9 ps, 0 of 812 over
register spread at SS, routed wires         128.4 ps                    70.0 ps
setup in shift, SS                          +4,269.3 ps                 +4,288.8 ps
power at the workload, TT                   144.1 mW                    144.5 mW
grid, IR                                    pass, 1.84% / 1.82%         fail, not measured
cells placed                                100,677                     101,955
==========================================  ==========================  ==========================

Not run or not measured
-----------------------

- The detailed route and ECO route at 6 threads (both ran at 8, see above).
- Grid and IR on a database whose delay cells have their supply pins.
- ``make handoff-g64`` and ``make g64-pictures``' placed picture on this
  pass (the placed database is the second pass's; the routed picture was
  drawn again from G2's final database).
- Release 1.1 and the whole ``make signoff`` on a clean clone.
