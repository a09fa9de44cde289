closure-8: guest selects registered one-hot
===========================================

The RTL of commit 8fcb839, 48 guests, against closure-7 (commit a47cb58). Three
path families missed 888.9 ps, and each ended in a 6-bit guest ID decoded by a
small gate that fanned out across the 48 guests: the control clear
(``c2_guest`` to ``slot_valid_q``, -36.1 ps in closure-7), the retire discard
(``discard_guest_0`` to ``pipeline_q``, -34.3 ps) and the command trap stop
(``command_trap_guest`` to ``slot_valid_q``, -25.3 ps in closure-6). Each
such guest is now registered one-hot as well, decoded from the value that
loads the binary register at the same edge, so no latency is added and the
function is unchanged. The binary registers stay where other logic reads
them.

Changes:

- control stage 2 carries ``c2_select``, the one-hot guest with the valid
  folded in, and ``c2_guest`` is gone
- retire registers the verdict guest and the two leaving guests one-hot
  (``discard_select``, ``leave_select_0``, ``leave_select_1``) in place of
  ``discard_guest_0/1`` and ``leave_guest_0/1``. The trap register loads the
  verdict guest at the same edge, so the same register serves as
  ``stop_select``. ``stop_guest`` stays for doorbell stage 3 and the trap log
- doorbell stage 3 registers ``s3_select`` beside ``s3_guest``, and each guest
  forms its tail stop from its own stop bit and stop hit, so the shared
  ``s3_stopped`` compare no longer fans out to the guests
- ``c2_new_head`` resets with the unit and loads zero at an enable, so the
  head bus needs no clear
- the bus clear has its own register. Synthesis merges ``bus_rst_n`` and the
  48 ``guest_rst_n`` copies into one flop (``g_guest[47].guest_rst_n``), and
  the clear hung at the end of that reset tree (-39.9 ps at ``tail_q`` in
  run 2 below)
- fetch registers ``axi_rid`` decoded (``r_select_q`` replaces ``r_id_q``)
- lookup registers ``return_guest_select`` beside ``return_guest`` for the bit
  select of both lanes
- in dispatch stage A each guest forms its first slot from its own slot
  counter and count register, which removes the subtract behind the one-hot
  select

Five assertions cover the equivalences: stop select against ``stop_guest``,
the registered bus clear, the head bus at a clear, the first slot against
``dispatch_count``, and the per-guest tail stop against stage 3. Each one was
seen to fail on a mutated copy of the RTL (stop select taken from
``leave_select_0``, no zero load at an enable, no reset term in the clear, the
first slot always one behind the counter, the tail stop without the stop
hit). The last
mutant fails only the ``reenable`` run.

We ran the flow after each step. Single families moved by up to 80 ps between
runs with small RTL changes, so one placed run is not accurate to better than
about 40 ps on a given path (WNS / TNS in ps):

=====  ==================================  ==============  ==================
run    RTL                                 925.9 ps        888.9 ps
=====  ==================================  ==============  ==================
1      control, retire and head bus        +3.7 / 0.0      -23.2 / -967.2
2      + fetch read ID                     -4.0 / -25.3    -39.9 / -5,410.3
3      + bus clear, lookup select          -2.8 / -4.0     -38.7 / -325.8
4      + stage 3 select, first slot        -2.7 / -5.8     -38.3 / -1,482.7
5      + per-guest tail stop (8fcb839)     -1.3 / -1.3     -35.9 / -2,739.8
=====  ==================================  ==============  ==================

Before and after (WNS / TNS and hold in ps):

========================  ==================  ==================
figure                    closure-7           closure-8 (run 5)
========================  ==================  ==================
925.9 ps                  -0.2 / -0.3         -1.3 / -1.3
888.9 ps                  -36.1 / -2,126.0    -35.9 / -2,739.8
hold                      22.9                23.2
synthesis cells           68,557              68,408
flops                     15,134              15,426
placed cells              71,761              71,658
placed cell area (um2)    11,527              11,605
========================  ==================  ==================

Placed cells count standard cells without taps and fillers, and were read
from both placed databases. ``check_setup`` was clean. The trial netlist
stays within the specification's 5% of the 925.9 ps period.

No decoded guest ID is left among the endpoints below zero at 888.9 ps. The
worst is the buffer read address in dispatch stage A, where the one-hot select
now reaches the command buffers through two wire repeaters, so it is set by
placement (the same path had +41.7 ps in closure-7's database)::

  u_guest/dispatch_grant_q[21]/QN                        122.5
  u_guest/_32667_/Y (NAND3x1, slot select)               584.5
  u_cmdbuf/wire1887/Y (BUFx6f)                           681.4
  u_cmdbuf/_09794_/Y (XOR2x2, 24.2 fF)                   806.2
  u_cmdbuf/g_bank[0].u_hi/u_macro/raddr_in[0]            848.1   slack -35.9

The other families below zero at 888.9 ps:

- the dispatch pick loop, ``dispatch_blocked_q`` to ``dispatch_blocked_q``
  (-20.9 ps) and to ``dispatch_slot_q`` (-12.6 ps)
- ``cmd_ready`` to ``cmd_data`` (-20.3 ps, 256 endpoints, -2,483 ps of the
  TNS), an input at 40% of the period that selects the hold path of about 270
  output flops through four levels of BUFx2
- ``axi_arready`` to ``u_fetch/reserved`` (-18.7 ps), also the worst path at
  925.9 ps (-1.3 ps)
- ``dispatch_grant_q`` to ``writeback_index`` (-18.1 ps)
- ``u_fetch/beat_select`` to ``fill_valid`` (-5.1 ps), where the epoch is
  still selected by the binary ``hit_guest``

The flow repairs setup at 925.9 ps only, so x1 gates with 15 to 25 fF loads
stay on these paths. They are left to repair with a margin or to the fast
revision's ECO rounds. The TNS at 888.9 ps rose because the ``cmd_ready``
family took -139 to -2,483 ps across runs 3 to 5 with the same retire RTL.

Not run: clock tree, routing and sign-off (mutants, coverage, equivalence).
``make lint``, ``make sim`` (all 11 runs, 2,000 and 1,000 commands per kcycle)
and ``make xcheck`` passed on this RTL.
