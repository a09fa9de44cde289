Linen-CFE integration notes
===========================

Linen-CFE is the guest command front end of one IOMMU. The server I/O die
carries four IOMMUs, so four instances of ``linen_cfe`` sit on one register
ring, each between its MMIO decoder (doorbells), the fabric (AXI4 reads), its
command processor (``cmd_``) and the hypervisor's trap interface (``trap_``).
The block is a flat hard macro in ASAP7 with all signal routing on M1 to M7
and its supply straps on M8 and M9.

The behaviour at every port is defined in the Linen-CFE interface, and the
design, floorplan and budgets in the Linen-CFE block specification. These
notes collect what the parent die must provide or can rely on.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Design
     - core_clk
     - Notes
   * - ``linen_cfe``
     - 1.08 GHz (925.9 ps)
     - Base revision, frozen once signed off
   * - ``linen_cfe_fast``
     - 1.125 GHz (888.9 ps)
     - Timing ECO rounds on the base's routed database. RTL, function, macro
       placement, pins and the clock tree are the base's, so the footprint
       and pin positions are identical.

Neither revision has been routed or signed off yet.

Both revisions are built with ``NUM_GUESTS`` = 48, so guests 0 to 47 exist
and NODE_INFO reads 48. Guest IDs stay 6 bits wide on every port. A doorbell
for guest 48 to 63 is dropped and counted in NODE_STATUS, and a register
access to such a guest answers ERROR with zero data.

Clocks and resets
-----------------

- ``core_clk`` and ``rr_clk`` (100 MHz) are asynchronous to each other. The
  block needs no phase relation between them.
- ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and
  synchronised inside the block. They may be asserted and released in any
  order and at any time.
- Each reset must stay low for at least 8 rr_clk periods (80 ns), and both
  clocks must run while either reset is low, because every register resets
  synchronously.
- After ``rst_core_n`` rises, the block clears its ownership bitmaps and
  raises ``db_ready`` no later than 300 core_clk cycles later. Register ring
  requests to this node are answered NOT_READY until then.
- A core reset leaves nothing for the hypervisor to reuse. Every guest is
  disabled, every stream and domain is owned by nobody, RING_BASE reads 0
  and every trap record reads zero, so the hypervisor sets each guest up
  again. A ring reset alone loses the packets that the node holds and the
  response to a request in flight, which has then been performed once or
  not at all.
- ``axi_rready`` rises one cycle after the core leaves reset, before the
  bitmap clear ends. A beat that arrives then has no read outstanding and is
  dropped and counted.
- In scan_mode the reset pins act directly, without the synchronisers.

AXI fabric
----------

The read master issues single-beat reads of 32 aligned bytes (ARLEN 0,
ARSIZE 5, INCR), with up to 32 outstanding on IDs 0 to 31. Every beat must
carry RLAST. SLVERR and DECERR mark the beat's commands with a fetch error,
and EXOKAY is taken as OKAY. ARLOCK, ARQOS,
ARREGION and ARUSER are not ports of the block and should be tied at the
fabric to normal access, zero QoS and region 0.

AXI has no way to cancel a read, so **the fabric side of this AXI port must
be reset with rst_core_n**. Whenever ``rst_core_n`` is low the fabric must
drop every read outstanding from this master and never return a beat for
one of them. A beat that arrives on an ID with no read outstanding is
dropped and counted in NODE_STATUS, but one that matches a new read's ID
cannot be told apart.

Command processor and hypervisor
--------------------------------

- ``cmd_ready`` takes both slots of the command output at once.
- An ownership write on the register ring is answered only after every
  command looked up before it has left at ``cmd_``. A command processor that
  holds ``cmd_ready`` low therefore also holds the register ring's requests
  to this node, so it must not hold it low indefinitely.
- The trap port reports one entry per trap. The hypervisor reads the record
  over the register ring at the guest's own address. ``trap_ready`` held low
  does not stall doorbells or commands of other guests.
- Register requests are answered OK, ERROR (an address or value that does
  not exist, a write to a read-only register, a bad ring size code) or
  REFUSED (a request that the guest's state does not allow now). A refused
  enable or resume is repeated once GUEST_STATUS shows no draining and no
  record waiting. A head write only moves the head forward, never past the
  tail, and only while the guest is stopped or disabled with nothing in the
  pipeline. A GUEST_CONTROL write of 0 is answered OK and does nothing. The
  Linen-CFE interface (Guest control, Address map) gives every answer.

Register ring and node strap
----------------------------

``rr_node_id[1:0]`` is a strap that gives the IOMMU's number on the ring.
The four instances must be strapped 0 to 3, each to a different value. The
strap is timed as an rr_clk input and may change only while ``rst_ring_n``
is low. ``rr_out_*`` of one instance connects to ``rr_in_*`` of the next.

Port budgets
------------

The parent may use the following share of the period outside the block, on
inputs and outputs alike. The shares count from the mean clock arrival at
the block's port registers, so the block's clock insertion delay cancels,
and sign-off holds every port register within 5% of the period (or 30 ps)
of that mean. The same shares apply to the fast revision at its own period.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Port
     - Share
     - Outside, base (ps)
     - Outside, fast (ps)
   * - Doorbell ``db_``
     - 35%
     - 324.1
     - 311.2
   * - AXI read master ``axi_``
     - 50%
     - 463.0
     - 444.5
   * - Command output ``cmd_``
     - 40%
     - 370.4
     - 355.6
   * - Trap port ``trap_``
     - 45%
     - 416.7
     - 400.1
   * - Register ring ``rr_``
     - 40% of rr_clk
     - 4,000
     - 4,000

The constraints (``constraints/linen_cfe.sdc``) document the boundary that
the budgets assume. Every input, the clocks included, is driven by an LVT
``BUFx4_ASAP7_75t_L``, and every output drives 4 fF, about four gate inputs
and a short wire. A weaker driver or a heavier load at the parent uses up
part of the parent's own share. The scan ports get the 40% budget of their
own clock in both modes.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1
   :widths: 26 44 10 20

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``db_``, ``trap_``
     - 35
     - M4
   * - South
     - ``axi_``
     - 341
     - M5
   * - East, below the keep-out
     - ``cmd_``
     - 271
     - M4
   * - North, western end
     - ``rr_``, ``rr_clk``, ``rst_ring_n``
     - 184
     - M5
   * - North, centre
     - ``core_clk``, ``rst_core_n``
     - 2
     - M5
   * - North, east of centre
     - ``scan_``
     - 34
     - M5

The outline was fixed at RTL freeze (commit 4e716e7) from the measured
area: a die of 285.66 x 191.16 um with a core of 283.5 x 189.0 um inside a
1.08 um margin. The exact pin order is that of the routed database
(build/backend/final.def).

A 45 x 45 um keep-out in the northeast corner is reserved for the I/O die's
process monitor and thermal sensor. The block places no cell, wire, strap or
pin inside it on any layer, M8 and M9 included, so the parent owns that area
completely.

Power
-----

VDD and VSS are carried on M8 and M9 straps, and the parent connects to the
block on M9. The block's static IR drop is held to 2% on each rail, computed
with the rail fed at the parent's connections to the M9 straps, one point
every 50 um in each direction starting 25 um from the southwest corner, and
never along the whole strap. The parent must provide connections at that
pitch or denser. This 2% is the block's own share, counted from those feed
points, and the parent's drop down to them comes on top.

For IR analysis the macros are taken at 1.2 mW per ``fakeram_256x64``, 2.0 mW
per ``fakeram7_64x256`` and 0.8 mW per ``fakeregfile_128x64``, 24.8 mW in
all. The cells' power will come from the workload bench run.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - core_clk at the revision's period, rr_clk at 10 ns
   * - Shift
     - 1
     - 1
     - Both clocks at 10 ns

There are 16 chains. Chains 0 to 14 shift on core_clk and are balanced within
10% of each other, and chain 15 holds the rr_clk flops and shifts on rr_clk.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. In the RTL
``scan_out`` is tied low, and the stitched netlist connects it. The chain
lengths and order come from the scan report of the full pass.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them has been
built yet, since the full pass has not run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Status
   * - GDS
     - To be produced by the full pass, for each revision
   * - LEF
     - To be produced by the full pass. Identical for both revisions.
   * - Liberty
     - To be produced by the full pass, a timing model for each revision at
       SS and FF
   * - Netlist
     - To be produced by the full pass, the routed, scan-stitched Verilog of
       each revision
   * - SPEF
     - To be produced by the full pass, for each revision
   * - SDC
     - ``constraints/linen_cfe.sdc`` exists for the base revision, with the
       mode chosen by ``SIGNOFF_MODE`` (``func`` or ``shift``). The fast
       revision's constraints are to be produced with its ECO.
   * - ECO scripts
     - To be produced with the ECO rounds
   * - SRAM views
     - The kit's LEF and Liberty of the three masters, and the block's own
       simulation models in ``rtl/models/``
