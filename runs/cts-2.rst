cts-2: clock tree balanced on SS arrivals
=========================================

The tree stage (flow/cts.tcl of this record's commit) was run alone on
build/flow/6_place.odb of commit 92812d9, at 4 threads, in a scratch build
folder, and scripts/check_clock.py was run on its 7_cts_clock_facts.txt.
The tree before it is build/backend/7_cts.odb, built by flow/cts.tcl of
commit f9f6b02 from the same placed database. All figures are the flow's
own placement estimates at SS unless a row says otherwise. No later stage
was run on the new tree.

Before and after
----------------

scripts/check_clock.py on the tree stage's clock facts::

  before  core_clk slow: 14996 registers, insertion mean 393.3 ps, min 353.7, max 434.7, skew 81.0, worst clock slew 38.0 ps
          core_clk slow: 796 port registers, 353.7 to 429.5 ps, worst offset -39.6 ps (u_fetch/r_data_q\[7\]$_DFF_P_), limit 46.3 ps
          core_clk fast: 14996 registers, insertion mean 241.0 ps, min 214.4, max 268.4, skew 54.0, worst clock slew 38.0 ps
  after   core_clk slow: 14996 registers, insertion mean 409.4 ps, min 396.6, max 432.6, skew 36.0, worst clock slew 33.9 ps
          core_clk slow: 796 port registers, 397.0 to 429.1 ps, worst offset +19.7 ps (u_fetch/r_data_q\[196\]$_DFF_P_), limit 46.3 ps
          core_clk fast: 14996 registers, insertion mean 249.7 ps, min 239.3, max 271.0, skew 31.7, worst clock slew 33.9 ps

The registers grouped by their clock path, SS insertion in ps (mean, min,
max). A gate family is every instance of one clock gate in the RTL, and
the split leaves are the registers on buffers that the stage's leaf split
added (27 registers before, 428 after):

==========================================  ======  =====================  =====================
group                                       sinks   before                 after
==========================================  ======  =====================  =====================
all registers                               14996   393.3  353.7  434.7    409.4  396.6  432.6
free (ungated) registers                    1611    396.5  353.7  429.5    409.3  396.6  429.1
gated registers                             13385   393.0  356.1  434.7    409.4  396.8  432.6
port registers                              796     395.2  353.7  429.5    408.1  397.0  429.1
split leaves                                27/428  383.4  353.7  398.1    411.4  397.2  429.1
SRAM clock pins                             22      417.9  398.8  442.5    422.0  409.0  442.1
u_trap/u_record_gate                        168     359.5  356.8  363.2    402.7  400.0  406.4
u_guest/u_control_gate                      145     360.1  357.5  363.5    402.4  398.9  407.8
u_fetch/u_beat_gate                         268     378.0  356.1  422.2    410.6  397.1  421.2
u_cmdbuf/g_slot[*].u_gate                   885     389.2  378.6  395.8    405.5  399.4  412.5
u_lookup/gen_bank_read[*].u_read_gate       576     390.5  368.1  415.4    405.1  397.2  417.6
u_retire/g_bank[*].g_row[*].u_row_gate      2948    391.6  380.2  405.7    409.4  397.8  426.5
u_guest/g_guest[*].u_gate                   1584    393.0  363.3  409.0    412.1  396.8  427.5
u_guest/g_guest[*].u_tail_gate              720     396.6  372.7  409.9    408.4  399.9  422.2
u_guest/g_guest[*].u_head_gate              720     408.6  381.7  434.7    413.3  398.9  432.6
u_lookup/u_read_guest_gate                  6       416.3  416.2  416.4    416.1  416.0  416.2
==========================================  ======  =====================  =====================

The stage's own timing (7_cts_summary.txt, before and after): SS hold TNS
-27,913.7 and -16,495.7 ps, FF hold TNS -38,074.6 and -25,767.1 ps, SS
setup WNS -94.7 and -95.9 ps. The worst setup path at this stage is a
clock-gating check (``u_lookup/verdict_guest[4]`` to the clock pin of
``u_retire/g_bank[1].g_row[10].u_row_gate/u_icg``, 281 ps against a launch
of 456 ps), which the balance does not move; repair takes it later.

Cause
-----

The tree builder puts the 511 clock gates on a tree of their own, the
macro tree, and the 1,611 free registers on a register tree hung from the
same root::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 511 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1611 sinks.
  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.
  [INFO CTS-0101]  Average sink wire length 286.57 um
  [INFO CTS-0037] Total number of delay buffers: 139

Each gate then gets a small tree of its own, and the builder balances the
average arrival of each of these trees against the others with delay
buffers, sized on its own delay model rather than on the timer's. Measured
on the timer straight after the builder (before any edit of the stage),
the gate groups' mean arrivals ranged from 358.9 to 432.9 ps. The errors
go both ways. In build/backend/7_cts.odb the nine latest guest head gates
have seven of the builder's
delay buffers on their path and came out at 431 to 434 ps, while the trap
record gate and the guest control gate, with one, came out at 359 and
360 ps. The register tree itself passes eight delay buffers in a line from
the clock port and spread 354 to 430 ps over its leaves at depths 14 to
16. The beat gate's tree (268 registers under ``u_fetch``) spread 356 to
422 ps. The stage's later edits (repair_clock_nets, the leaf split, the
SRAM buffers) moved the spread by about 4 ps (77.2 to 81.0), so the
imbalance is the builder's.

The old stage moved only late port-register leaves, and none was more
than 40 ps late (``cts: 0 leaves moved up``). The earliest port register,
``u_fetch/r_data_q[7]`` at -39.6 ps, sits on a split leaf one level higher
than its neighbours.

Fix
---

- Branch balance. After the leaf split and the SRAM buffers, the stage
  reads every sink's SS arrival from the timer and walks the tree top down.
  The window is 24 ps wide under the 99th percentile of the round's first
  arrivals (430.4 ps here). A branch whose earliest sink lies more than
  10 ps before the window gets one delay buffer (BUFx3, BUFx2, BUFx5 or
  BUFx4, LVT) at its input, the one that brings that sink into the window
  without taking the branch's latest sink past the top; what it cannot
  give is left to the branches below. The buffers are legalized and the
  arrivals read again, four rounds at most. This replaces the move-up of
  port-register leaves: the port registers now lie within 19.7 ps of the
  mean.
- Leaf split by span. A leaf is also cut when its registers span more than
  24 um, whatever its estimated slew. Backend-11's worst clock pin at TT
  (83.3 ps, ``u_guest/g_guest[5].enabled_q``) hangs on a leaf of nine
  loads in 23 x 25 um that the estimate gave 22 ps at SS. Its routed net
  in build/backend/final.odb has 111 um of wire.

The stage's lines::

  cts: 89 leaves over 40.0 ps or 24.0 um cut, 166 buffers added
  cts: core_clk round 0, 15018 sinks at SS from 353.8 to 444.6 ps, mean 394.1, window 406.4 to 430.4
  cts: 150 delay buffers
  cts: core_clk round 1, 15018 sinks at SS from 375.8 to 442.1 ps, mean 408.4, window 406.4 to 430.4
  cts: 19 delay buffers
  cts: core_clk round 2, 15018 sinks at SS from 395.5 to 442.1 ps, mean 409.2, window 406.4 to 430.4
  cts: 3 delay buffers
  cts: core_clk round 3, 15018 sinks at SS from 396.6 to 442.1 ps, mean 409.4, window 406.4 to 430.4
  cts: 0 delay buffers
  cts: rr_clk round 0, 430 sinks at SS from 221.8 to 228.5 ps, mean 225.9, window 204.4 to 228.4

The tree has 172 delay buffers and 166 split buffers more than the builder
made (18 split buffers before). The mean insertion rises by 16 ps, which
the port budgets follow, since they count from the mean.

Attempts that were not kept
---------------------------

Each on the same placed database, figures straight after the builder:

- ``-sink_clustering_size 20 -sink_clustering_max_diameter 30
  -macro_clustering_size 8 -macro_clustering_max_diameter 30``, with and
  without ``-balance_levels``: the gate groups' means came out 118 ps
  apart (74 with the stock clustering), the free registers 415 to 461 ps,
  and 98 leaves still spanned more than 24 um (80 stock). The two runs gave
  the same tree, so ``-balance_levels`` changed nothing here.
- Balancing to the 97th percentile with no window, with late branches moved
  onto the net above their feeding buffer: 1,243 delay buffers for
  399.1 to 451.7 ps. A moved branch took the upper net's long wire and came
  out later, so the last round ended worse than the one before.
- A 30 ps window under the 97th percentile: 17 delay buffers, 377.6 to
  434.5 ps (56.9 ps). The same window under the 99th percentile, with the
  delay cells at their light-load delays and 8 ps allowed past the top: 80
  delay buffers, 393.9 to 439.0 ps, since the cells gave about a quarter
  more delay than planned and pushed some branches over the top. The cell
  delays now come from the kit's tables at 20 ps input slew and 1.44 fF,
  and no branch may pass the top.
- A shortfall of 6 ps in place of 10 before a buffer is added: 278 delay
  buffers in four rounds, and the earliest sink at 397.4 ps after the
  third (the run was stopped there), no better than with 10 ps.

Clock wires and routing layers
------------------------------

The tree stage, and every stage after it, estimates clock wires with
``set_wire_rc -clock -layer M5`` (read_backend_constraints in
flow/backend.tcl): 19.3 ohm/um and 0.172 fF/um from the platform's layer
table. Global route (flow/global_route.tcl) routes the clock nets on M4 to
M7 (``set_routing_layers -signal M2-M7 -clock M4-M7``), so the assumed
layer is one of the routed ones. M4 has about the same resistance (20.3
ohm/um), M6 and M7 about 40% less (11.9 and 12.5 ohm/um), and the via
stacks down to the M1 pins are not in the estimate.

The layer choice does not explain what routing did to the old tree. From
the tree stage to global route (build/backend, flow of commit f9f6b02) the
gate groups' mean arrivals moved by +10 to +60 ps, and from the tree stage
to the final extraction by -19 to +50 ps, each group as a block. The
largest moves are on macro-tree branches in the guest rows: the gates of
guests 33 to 45 and ``u_guest/u_select_gate`` by +40 to +50 ps in the
final extraction. They do not follow the placed wire length from the macro
leaf to the gate (correlation 0.11) nor the whole path's (-0.03), so we
read them as the routes' detours in the crowded guest rows rather than an
error in the RC per um. The worst setup path of backend-10 (launch
427.5 ps, capture 340.4 ps there) is of this kind:
``u_guest/status_select[28]`` and ``u_guest/status_word[6]`` are both free
registers, at 402.4 and 388.5 ps at the tree stage of build/backend and at
404.2 and 369.9 ps in its final extraction. We expect the routed spread of
the new tree to sit above its 36.0 ps for the same reason. Balancing once
more on global-route parasitics, in the global-route stage, would take
such shifts out; that stage is not changed here.

Not checked
-----------

- No stage after the tree was run on the new tree: no repair, routing,
  extraction or sign-off. The routed spread, the clock slew at TT (60 ps)
  and the port skew at sign-off are not known for it.
- The slew figures above are SS estimates on placement. TT was not timed.
- The RTL with the additional guest status flops was not run; the window
  is taken from each run's own arrivals.
- Hold and setup after repair were not run, so the cost of the later mean
  insertion and of the SRAMs (422.0 ps mean against 409.4 for the
  registers) on SRAM input hold is not known.
