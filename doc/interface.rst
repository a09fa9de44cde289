Linen-CFE interface
===================

Linen-CFE (top module ``linen_cfe``) is the guest command front end of one
IOMMU. Each guest owns a command ring in memory and rings a doorbell when it
has written new commands. The block fetches the commands over an AXI4 read
master, checks each one's opcode, reserved fields and stream and domain
ownership, and passes legal commands to the command processor in ring order.
An illegal command stops its own guest and is reported on the trap port. The
hypervisor sets up rings and ownership through the register ring.

This document defines what is seen at the ports and in the registers. The
testbench and the reference model are written from it.

Conventions
-----------

- Bits are numbered from 0 at the least significant end. Hexadecimal values
  are written 0x1F.
- ``NUM_GUESTS`` is a parameter of ``linen_cfe`` between 48 and 64. The
  design is built with 48 (guests 0 to 47). Guest IDs are 6 bits wide on
  every port and in every register.
- A *cycle* is a core_clk cycle unless rr_clk is named.
- A *transfer* happens on a rising clock edge at which valid and ready are
  both high.
- Ring pointers (tail, head, fetch pointer) are running 15-bit counts that
  wrap at 32,768. Differences between them are taken modulo 2^15.
- A guest is *enabled* or *disabled*, and an enabled guest is *running* or
  *stopped*.

Ports
-----

Every data and valid input lands in a flop, and every output leaves a flop.
Each ready input drives the load enable of its own output register, so a
port can transfer in every cycle.

Clocks, resets and strap
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 925.9 ps in the base revision and 888.9 ps in the fast one
   * - ``rr_clk``
     - in
     - 1
     -
     - Register ring clock, 10 ns, asynchronous to core_clk
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. It must also reset the fabric side of the AXI
       port (see `AXI read master`_).
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Register ring reset, active low
   * - ``rr_node_id``
     - in
     - 2
     - rr_clk
     - Node number of this block on the register ring (which of the four
       IOMMUs). A strap, changed only while ``rst_ring_n`` is low.

Doorbell port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``db_valid``
     - in
     - 1
     - core_clk
     - A doorbell is offered
   * - ``db_ready``
     - out
     - 1
     - core_clk
     - The block can take a doorbell
   * - ``db_guest``
     - in
     - 6
     - core_clk
     - Guest ID
   * - ``db_tail``
     - in
     - 15
     - core_clk
     - New tail of the guest's ring, a running count

AXI read master port
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``axi_arvalid``
     - out
     - 1
     - core_clk
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - core_clk
     - Read address ready
   * - ``axi_araddr``
     - out
     - 48
     - core_clk
     - Byte address of an aligned pair of commands, bits [4:0] always zero
   * - ``axi_arid``
     - out
     - 5
     - core_clk
     - Read ID, the tracker entry (0 to 31)
   * - ``axi_arlen``
     - out
     - 8
     - core_clk
     - Always 0 (one beat)
   * - ``axi_arsize``
     - out
     - 3
     - core_clk
     - Always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - core_clk
     - Always 1 (INCR)
   * - ``axi_arcache``
     - out
     - 4
     - core_clk
     - Always 0b0010 (normal, non-cacheable, non-bufferable)
   * - ``axi_arprot``
     - out
     - 3
     - core_clk
     - Always 0b010 (unprivileged, non-secure, data)
   * - ``axi_rvalid``
     - in
     - 1
     - core_clk
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - core_clk
     - Read data ready
   * - ``axi_rid``
     - in
     - 5
     - core_clk
     - ID of the returning beat
   * - ``axi_rdata``
     - in
     - 256
     - core_clk
     - Two commands: [127:0] the even ring index, [255:128] the odd one
   * - ``axi_rresp``
     - in
     - 2
     - core_clk
     - Response. SLVERR (2) and DECERR (3) mark the beat's commands with a
       fetch error.
   * - ``axi_rlast``
     - in
     - 1
     - core_clk
     - Expected high on every beat, not checked

Command output port
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cmd_valid``
     - out
     - 2
     - core_clk
     - Slot valid bits. Bit 1 is never high without bit 0.
   * - ``cmd_ready``
     - in
     - 1
     - core_clk
     - The command processor takes every valid slot
   * - ``cmd_data``
     - out
     - 256
     - core_clk
     - Slot 0 command in [127:0] (the older), slot 1 in [255:128]
   * - ``cmd_guest``
     - out
     - 12
     - core_clk
     - Slot 0 guest in [5:0], slot 1 guest in [11:6]

Trap port
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``trap_valid``
     - out
     - 1
     - core_clk
     - A trap is reported
   * - ``trap_ready``
     - in
     - 1
     - core_clk
     - The hypervisor takes the trap
   * - ``trap_guest``
     - out
     - 6
     - core_clk
     - Guest that stopped. Its record is at its own row of the trap log.
   * - ``trap_cause``
     - out
     - 4
     - core_clk
     - Cause code (see `Trap causes`_)

Register ring ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rr_in_valid``
     - in
     - 1
     - rr_clk
     - A packet arrives from the previous node
   * - ``rr_in_ready``
     - out
     - 1
     - rr_clk
     - This node can take the packet
   * - ``rr_in_data``
     - in
     - 88
     - rr_clk
     - Packet (see `Packet format`_)
   * - ``rr_out_valid``
     - out
     - 1
     - rr_clk
     - A packet leaves for the next node
   * - ``rr_out_ready``
     - in
     - 1
     - rr_clk
     - The next node takes the packet
   * - ``rr_out_data``
     - out
     - 88
     - rr_clk
     - Packet

Scan ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 10 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     -
     - Shift enable, low in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, low in functional operation. When high, the reset pins
       replace the synchronised resets.
   * - ``scan_in``
     - in
     - 16
     - see meaning
     - Chain inputs. Chains 0 to 14 shift on core_clk, chain 15 on rr_clk.
   * - ``scan_out``
     - out
     - 16
     - see meaning
     - Chain outputs, tied low in the RTL and connected when the chains are
       stitched

Handshakes
----------

Every interface except scan is valid/ready and follows the AXI rules:

- A source that raises valid keeps valid high and its payload unchanged until
  the transfer. The block obeys this on ``axi_ar*``, ``cmd_*``, ``trap_*`` and
  ``rr_out_*``, except when the logic behind the port is reset.
- The block's ready outputs (``db_ready``, ``axi_rready``, ``rr_in_ready``)
  come from flops and never wait for valid.
- The block accepts the ready inputs (``axi_arready``, ``cmd_ready``,
  ``trap_ready``, ``rr_out_ready``) in any pattern, including high without
  valid.

``axi_rready`` rises one cycle after the core leaves reset and stays high,
also while the bitmaps are cleared. No read is outstanding then, so a beat
that arrives during the clear is dropped and counted (see `AXI read
master`_). ``db_ready`` may fall at any time (see `Doorbell`_).

Command format
--------------

A command is 128 bits (16 bytes) in memory, little-endian.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Check
   * - [7:0]
     - opcode
     - Legal values are 0x01 to 0x06. Any other value traps with OPCODE.
   * - [15:8]
     - reserved
     - Must be zero, else RESERVED
   * - [26:16]
     - stream ID (11 bits)
     - The guest must own the stream, else STREAM
   * - [31:27]
     - reserved
     - Must be zero, else RESERVED
   * - [41:32]
     - domain ID (10 bits)
     - The guest must own the domain, else DOMAIN
   * - [63:42]
     - reserved
     - Must be zero, else RESERVED
   * - [127:64]
     - operand
     - Not checked, passed through unchanged

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 14 86

   * - Opcode
     - Name
   * - 0x01
     - STREAM_CONFIG
   * - 0x02
     - STREAM_INVALIDATE
   * - 0x03
     - DOMAIN_INVALIDATE
   * - 0x04
     - RANGE_INVALIDATE
   * - 0x05
     - PREFETCH
   * - 0x06
     - SYNC

Every legal opcode checks both the stream and the domain. Ownership is held in
two bitmaps, one 64-bit word per stream (2,048 words) and one per domain
(1,024 words). Bit g of the word is set when guest g owns that stream or
domain. Several guests can own one stream or domain. After every core reset
every word is zero, so a command is legal only after its guest has been
granted both IDs.

Trap causes
~~~~~~~~~~~

When several causes apply to one command, the highest in this table is
reported. A command marked with a fetch error is not checked further.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Name
     - Meaning
   * - 5
     - FETCH
     - The read that carried the command returned SLVERR or DECERR
   * - 1
     - OPCODE
     - The opcode is not legal
   * - 2
     - RESERVED
     - A reserved field is not zero
   * - 3
     - STREAM
     - The guest does not own the stream
   * - 4
     - DOMAIN
     - The guest does not own the domain
   * - 6
     - TAIL
     - A doorbell's tail was out of range. No command is involved.

Code 0 is never reported. Codes 7 to 15 are not used.

Rings and pointers
------------------

A ring holds 2^k commands, where k is the size code, from 3 to 14 (8 to
16,384 commands). The ring base is a byte address aligned to the ring's size
in bytes (2^k x 16). Base bits below that alignment are ignored when
addresses are formed.

The tail, head and fetch pointer of a guest are running 15-bit counts. They
are masked to the ring size only to form an address, so ring index i lies at
byte offset 16 x (i mod 2^k) from the base. The count is one bit wider than
the largest ring, so a full ring and an empty one differ:

- the guest has (tail - head) mod 2^15 commands in its ring, from 0 to 2^k
- an empty ring has tail = head, and a full ring has tail = head + 2^k
- the head counts the guest's commands that have left at the ``cmd_`` port,
  and after a trap it comes to rest at the trapping command (see
  `Traps`_)
- the fetch pointer counts the commands that have been requested from the
  fabric

Enabling a guest sets all three to zero.

Doorbell
--------

A doorbell names a guest and its new tail. Every doorbell is accepted at the
port and then handled by the first rule that applies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome
   * - Guest ID at or above ``NUM_GUESTS``
     - Dropped. NODE_STATUS bit 8 is set and the dropped doorbell count
       rises.
   * - Guest disabled
     - Ignored, with no other effect
   * - Tail in range
     - The guest's tail takes the new value, also while the guest is stopped
   * - Tail out of range, guest running
     - The tail is kept. The guest stops with cause TAIL, a trap record is
       written and the trap is reported at the trap port.
   * - Tail out of range, guest stopped
     - Dropped. NODE_STATUS bit 8 is set and the dropped doorbell count
       rises.

With d_old = (tail - head) mod 2^15 and d_new = (new tail - head) mod 2^15,
the new tail is in range when d_old <= d_new <= 2^k. A tail that moves back,
or past a full ring, is therefore out of range, and a tail equal to the
current one is in range and has no effect. A guest that is disabled is
ignored whatever its stopped flag says.

Doorbells are checked in arrival order, one per cycle at most. Two doorbells
of one guest are checked at least one cycle apart, so the second sees the
tail that the first wrote.

Head used by the check
~~~~~~~~~~~~~~~~~~~~~~

The check reads the guest's head in the cycle after the transfer at the
earliest. That head counts every command of the guest accepted at ``cmd_``
at an edge before the doorbell's transfer, and none accepted at the same
edge. A doorbell that waits inside the block reads the head later, and that
head may also count commands accepted while it waited. A doorbell waits:

- behind an earlier doorbell of the same guest
- while a guest control or head write is decided (a few cycles)
- while an earlier TAIL trap waits to enter the trap log, which it does
  within a cycle unless command traps are registered in the cycles after it

Because the head only grows, a tail in range against the head at the
transfer is always accepted. A tail beyond the full-ring bound against that
head but not against a later one may be accepted or rejected. Note that the
testbench judges each doorbell at its transfer, so its checks of an exact
outcome hold ``cmd_ready`` low or use tails clear of that window.

Flow control
~~~~~~~~~~~~

The doorbell port has a landing register and a one-entry skid. ``db_ready``
is registered and falls when the skid fills, which happens only when a
doorbell waits for one of the reasons above. ``trap_ready`` low does not
hold doorbells back, because the trap port queue has room for one trap per
guest. ``db_ready`` is low in reset and during the bitmap clear.

AXI read master
---------------

The block fetches commands with single-beat reads of the aligned pair that
holds the next ring index. For ring index i of a guest with base B and size
code k, the address is B with bits [k+3:4] replaced by (i mod 2^k) with its
lowest bit cleared, and bits [3:0] zero. The even index returns in
``axi_rdata[127:0]`` and the odd one in ``axi_rdata[255:128]``. A read
carries one command when the fetch pointer is odd, only one command is
pending, or at most one slot was free when the guest last became eligible
for the pick, and two otherwise.

- Guests with commands to fetch are served in round robin by guest ID. After
  a read of guest g, the next read goes to the first guest above g that can
  fetch, and from the highest ID back to guest 0. A picked guest can be
  picked again four cycles later at the earliest, and a guest whose 8 slots
  are all full or reserved waits.
- At most 32 reads are outstanding. Each uses its own ARID (0 to 31), which is
  reused only after its beat has returned.
- Beats may return in any order. Every read gets exactly one beat, which
  must carry ``axi_rlast`` high. The logic ignores ``axi_rlast``, and a
  simulation assertion in the fetch engine flags a beat without it.
- A beat writes exactly the commands reserved when its read was issued. It
  never overwrites a buffered command.
- When rresp is SLVERR or DECERR, the beat's commands are passed on marked
  with a fetch error and trap with cause FETCH when they reach the check.
  OKAY and EXOKAY are treated alike.
- A beat whose ARID has no read outstanding is dropped. NODE_STATUS bit 9 is
  set and the dropped beat count rises.
- A beat for a guest that was disabled or stopped after its read was picked
  is dropped without a count. Its ARID is freed and the guest's reads
  outstanding count falls as for any other beat.

AXI cannot cancel a read, so **the fabric side of the AXI port must be reset
with rst_core_n**. After a core reset the block issues ARIDs from a fresh
tracker, and a beat that belonged to a read from before the reset could
otherwise land in a new read's place.

Command output
--------------

Commands leave two at a time on ``cmd_``. Slot 0 is the older when both slots
hold one guest. The two slots may hold different guests, and the order between
guests is free. The commands of one guest leave in ring order, each exactly
once, with no gap, and stop at a trapping command.

A command appears at the pins at most 8 cycles after its read from the
command buffer, when there is no bank conflict and ``cmd_ready`` is high. The
design takes 6.

The block dispatches a command only when its output queue has room for it,
so ``cmd_ready`` low never stalls the pipeline. A command accepted at
``cmd_`` advances its guest's head by one.

Traps
-----

A trap stops its guest. For a command trap the block:

- writes the trap record (command, ring index, cause) to the guest's row of
  the trap log
- reports the guest and cause at the trap port, in trap order
- discards every younger command of the guest, in the pipeline, in the
  command buffer and in flight on AXI
- lets older commands of the guest that are already in the output queue leave

After the older commands have left, the head equals the trapping command's
index. No command of a stopped guest is dispatched, and doorbells still
update its tail.

A TAIL trap (from a doorbell) writes a record with the rejected tail, a
command of zero and, as its index, the head that the check used. The head
stays where it is. Traps enter the trap port one per cycle, and the order of
traps of different guests that arise in one cycle is free. While
``trap_ready`` is low, every guest can have a trap waiting: the oldest in the
port registers and the rest in the 64-entry trap queue, in trap order. Once
``trap_ready`` is high, waiting traps leave at one per cycle.

The ``trap_`` handshake marks the guest's record as *taken*. The record stays
in the log, readable over the register ring, until the guest is resumed or
enabled. A guest traps at most once before that, so the trap port never holds
more than one entry per guest and the log cannot overflow. A later cause of
an already stopped guest is dropped: an out-of-range doorbell is counted in
NODE_STATUS, and a trapping command is discarded without a record.

Tail stop and command trap together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An out-of-range doorbell and a trapping command of one guest can stop it at
almost the same time. The guest still stops once and reports one trap:

- If the command's trap has been registered at retire when the doorbell is
  checked, or at that same edge, the command trap wins. The doorbell is
  dropped and counted (NODE_STATUS bit 8).
- If the doorbell stops the guest at the edge where the command's trap is
  registered, the tail stop wins. The command is discarded without a record
  and is fetched again after resume, so the hypervisor still sees it.

The testbench expects a TAIL trap whenever an out-of-range doorbell has been
accepted before a command trap is reported, so its random traffic sends such
doorbells only to guests with no illegal command pending.

Guest control
-------------

Guests are controlled by writes to GUEST_CONTROL and RING_POINTERS, and set
up by writes to RING_BASE. A request is decided against the guest's state a
few cycles after it reaches the core, while no fetch pick runs and no
doorbell is checked. A refused request changes nothing and is answered
REFUSED.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Request
     - Accepted when
     - Effect
   * - Enable (GUEST_CONTROL 1)
     - No read outstanding, in-pipeline count zero, and no trap record
       waiting to be taken. An enabled guest may be enabled again under the
       same conditions.
     - Head, tail, fetch pointer, occupancy and slot valid bits are set to
       zero. Stopped and cause are cleared, TRAP_INFO bit 63 clears, and the
       guest is enabled.
   * - Disable (GUEST_CONTROL 2)
     - Always
     - The guest is disabled at once. Its buffered commands are discarded and
       its reads in flight will be dropped. Commands already dispatched
       finish normally, by leaving at ``cmd_`` or trapping. The stopped flag
       and cause are kept. Disabling a disabled guest changes nothing.
   * - Resume (GUEST_CONTROL 3)
     - Guest enabled and stopped, no read outstanding, in-pipeline count zero,
       and no trap record waiting to be taken
     - Stopped and cause are cleared, TRAP_INFO bit 63 clears, and fetch and
       dispatch restart at the head
   * - Head write (RING_POINTERS)
     - Guest stopped or disabled, in-pipeline count zero, and
       (new head - head) mod 2^15 <= (tail - head) mod 2^15
     - The head takes the new value. It can only move forward, and never
       past the tail, so the hypervisor can skip a trapped command but
       cannot replay one.
   * - Ring base write (RING_BASE)
     - Size code 3 to 14 (else ERROR), and guest disabled (else REFUSED).
       ERROR is checked first.
     - Bits [51:0] of the write are stored as base and size code

A GUEST_CONTROL write whose bits [1:0] are 0 is answered OK and does
nothing. The other bits of a control or head write are ignored. A head write
does not require reads outstanding to be zero. Note that enable does not
check the ring setup: after a core reset RING_BASE is zero, and a guest
enabled before its base write would fetch from address 0. Its size code is
then 0, for which fetch and the doorbell check are not defined, so RING_BASE
must be written before enable.

The *in-pipeline count* is the number of the guest's commands that have been
dispatched from the command buffer and have not yet left, trapped or been
discarded. It includes the output queue. The *draining* status bit is set
exactly when the guest is disabled or stopped and has a read outstanding or
a non-zero in-pipeline count. Enable and resume also need the trap record to
have been taken, which GUEST_STATUS bit 3 shows, so the hypervisor waits for
bits 2 and 3 to clear before it repeats a refused request.

Register ring
-------------

The register ring is a chain of nodes, one per IOMMU. Packets enter on
``rr_in_*`` and leave on ``rr_out_*``. The hypervisor's requests travel
around the ring and each request is answered by the node it names.

Packet format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - data
     - Write data, read data, or zero
   * - [79:64]
     - address
     - Word address of a 64-bit register
   * - [81:80]
     - node
     - Node that the request names, copied into its response
   * - [83:82]
     - status
     - In a response: 0 OK, 1 ERROR, 2 NOT_READY, 3 REFUSED. Ignored in a
       request.
   * - [87:84]
     - operation
     - 0x1 read request, 0x2 write request, 0x9 read response, 0xA write
       response

Node behaviour
~~~~~~~~~~~~~~

- A packet with operation bit 3 set is a response and is always forwarded
  unchanged.
- A request whose node differs from ``rr_node_id`` is forwarded unchanged.
- A request whose node equals ``rr_node_id`` is taken and answered by exactly
  one response: operation with bit 3 set, the same node and address, a status,
  and the read data (zero for writes and for any status but OK). A request
  with an operation other than 0x1 or 0x2 is answered ERROR.
- The node executes one own request at a time. Other packets keep flowing
  meanwhile. A second own request waits in the input register until the first
  one's response is queued, and the packets behind it wait too.
  ``rr_in_ready`` falls when the first of them fills the one-entry skid.
  While ``rr_out_ready`` is held low, up to four own requests can be
  unanswered.
- Forwarded packets keep their order. The order between a response and the
  forwarded packets is free, and neither waits indefinitely on the other.
- While the core is in reset or clearing its bitmaps (NODE_STATUS bit 0
  low), every own request is answered NOT_READY with zero data, except that
  an illegal operation is answered ERROR.

Address map
~~~~~~~~~~~

g is a guest ID. A per-guest register of a guest at or above ``NUM_GUESTS``
answers ERROR with zero data, as does any address not listed.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 + s (s < 2,048)
     - STREAM_OWNER
     - write
     - Ownership word of stream s, bit g for guest g. A read answers ERROR.
   * - 0x0800 + d (d < 1,024)
     - DOMAIN_OWNER
     - write
     - Ownership word of domain d, bit g for guest g. A read answers ERROR.
   * - 0x1000 + 4g
     - RING_BASE
     - read, write
     - Ring base and size code
   * - 0x1001 + 4g
     - RING_POINTERS
     - read, write
     - Head, tail and fetch pointer. A write sets the head.
   * - 0x1002 + 4g
     - GUEST_STATUS
     - read
     - Guest state
   * - 0x1003 + 4g
     - GUEST_CONTROL
     - write
     - Enable, disable, resume. A read answers OK with zero.
   * - 0x2000 + 4g
     - TRAP_COMMAND_LOW
     - read
     - Trapped command, bits [63:0]
   * - 0x2001 + 4g
     - TRAP_COMMAND_HIGH
     - read
     - Trapped command, bits [127:64]
   * - 0x2002 + 4g
     - TRAP_INFO
     - read
     - Ring index, cause and rejected tail of the trap
   * - 0x2003 + 4g
     - (reserved)
     - read
     - Zero
   * - 0x3000
     - NODE_STATUS
     - read, write
     - Ready bit, dropped doorbells and beats
   * - 0x3001
     - NODE_INFO
     - read
     - ``NUM_GUESTS``

A write to a register marked read (GUEST_STATUS, the four trap log words and
NODE_INFO) answers ERROR and changes nothing. Write and error responses carry
zero data. In every register, bits not listed below read as zero and are
ignored on a write.

.. list-table:: RING_BASE
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:0]
     - Base byte address, as written
   * - [51:48]
     - Size code k. The ring holds 2^k commands.

A size code outside 3 to 14 answers ERROR, whatever the guest's state, and a
legal write to an enabled guest answers REFUSED. A read returns bits [51:0]
as last written, including base bits below the ring's alignment, which the
fetch ignores. Every entry is written with zero after each core reset, so
RING_BASE reads 0 until it is set up.

Note that the reference model checks the guest's state first and answers
REFUSED for a bad size code on an enabled guest. No test case writes that
combination.

.. list-table:: RING_POINTERS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [14:0]
     - Head. A write sets the head (see `Guest control`_).
   * - [30:16]
     - Tail (read only)
   * - [46:32]
     - Fetch pointer (read only)

.. list-table:: GUEST_STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Enabled
   * - 1
     - Stopped
   * - 2
     - Draining: (not enabled, or stopped) and (reads outstanding > 0, or
       in-pipeline count > 0)
   * - 3
     - Trap record waiting to be taken at the trap port. Set when the guest
       stops, cleared one cycle after the ``trap_`` handshake.
   * - [7:4]
     - Cause of the stop, kept until enable or resume
   * - [11:8]
     - Occupancy, commands held in the command buffer or reserved for reads
       in flight (0 to 8)
   * - [15:12]
     - Reads outstanding (0 to 8)
   * - [20:16]
     - In-pipeline count (0 to 31)

.. list-table:: GUEST_CONTROL
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [1:0]
     - 1 enable, 2 disable, 3 resume. A write of 0 answers OK and does
       nothing.

.. list-table:: TRAP_INFO
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [14:0]
     - Ring index of the trapping command, or the head at a TAIL trap
   * - [19:16]
     - Cause
   * - [34:20]
     - Rejected tail (TAIL traps only, else zero)
   * - 63
     - Record valid

Bit 63 is set when the record is written. It clears at every core reset and
when an enable or resume of the guest is answered OK. While it is clear, all
four trap log words of the guest read zero. A TAIL record has zero in both
TRAP_COMMAND words. If a trap and the clear of one guest fall in one cycle,
the new record is kept.

.. list-table:: NODE_STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 0
     - Ready: the core is out of reset and has cleared the bitmaps. Since
       requests are answered NOT_READY until then, a read that answers OK
       always shows 1. Writing 1 clears bits 8 and 9 and both counts, and a
       drop in the same cycle counts as the first after the clear.
   * - 8
     - Doorbell dropped (sticky)
   * - 9
     - Beat dropped (sticky)
   * - [31:16]
     - Dropped beats, saturating at 0xFFFF
   * - [47:32]
     - Dropped doorbells, saturating at 0xFFFF

.. list-table:: NODE_INFO
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [6:0]
     - ``NUM_GUESTS``

Ownership writes
~~~~~~~~~~~~~~~~

A write to STREAM_OWNER or DOMAIN_OWNER replaces the whole 64-bit word. Bits
at or above ``NUM_GUESTS`` are stored but never grant ownership. The lookup
unit takes the write into a register at its handshake and performs it in the
next cycle's bank arbitration, ahead of both lanes, so every command looked
up from that cycle on sees the new word. It takes at most one write every
other cycle, none during the bitmap clear, and none while a pair with a bank
conflict waits in decode. A pair that is in decode when a write is taken
loses one cycle.

The response is sent only after every command that was looked up before the
write has left at ``cmd_``, trapped or been discarded. A guest whose
ownership is revoked therefore sees no command pass on the old grant once
the write has been answered.

Note that this wait follows ``cmd_ready``. While the command processor holds
``cmd_ready`` low, the response waits, and so does every later own request of
this node.

Resets
------

Both resets are asynchronous inputs, synchronised inside the block into both
clock domains. Every reset acts synchronously, so **both clocks must
run while either reset is low**.

- Each reset must stay low for at least 8 rr_clk periods (80 ns).
- The resets may be asserted and released in any order and at any time.
- No port accepts a transfer while the logic behind it is in reset or
  clearing. ``axi_rready`` and ``rr_in_ready`` are low while their own
  domain is in reset, ``db_ready`` is low in core reset and during the
  bitmap clear, and ``cmd_valid``, ``trap_valid``, ``axi_arvalid`` and
  ``rr_out_valid`` are low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - Core alone
     - Every core_clk register except the response crossing's held answer
       and toggle, which keep their values, returns to its reset value, so
       every guest is disabled, the trackers are empty and the output queue
       and trap port are empty. After release the twelve bitmap banks are
       cleared in 256 cycles, and the ring table is written with zero in the first 64 of
       them, so RING_BASE reads 0. Every trap record reads zero, since its
       valid bit resets. ``db_ready`` and NODE_STATUS bit 0 rise no later
       than 300 cycles after ``rst_core_n`` rises. The register ring
       keeps forwarding. Own read and write requests are answered NOT_READY
       until the clear ends. A request that was crossing to the core when
       the reset came is answered ERROR, or with its answer if the core answered it
       before the reset.
   * - Ring alone
     - The ring node returns to reset and any packet that it holds is lost.
       ``rr_in_ready`` rises a few rr_clk cycles after ``rst_ring_n`` rises.
       The core keeps running. A request that had already reached the core
       is performed once or not at all, never twice or with other data, and
       its response is not sent. NODE_STATUS keeps its bits and counts.
   * - Both
     - As the two together. Own read and write requests are answered
       NOT_READY until the core has cleared its bitmaps.

When requests meet
------------------

These are the cases where two requests can meet on one guest, address or
resource, with the outcome that the testbench may expect. "Order free" means
either order can happen and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Doorbell and fetch pick of one guest in one cycle
     - The pick uses the old tail. The commands added by the doorbell are
       fetched in a later cycle. Nothing is fetched twice or early.
   * - Doorbell and enable, disable, resume or head write of one guest
     - Order free. The two are never decided in one cycle, and the doorbell
       is handled against the state before or after the request, by the
       rules of `Doorbell`_.
   * - Out-of-range doorbell and a command trap of one guest
     - One trap. Which one wins depends on the edge at which each stops the
       guest (see `Tail stop and command trap together`_).
   * - Doorbell and a command of the same guest accepted at ``cmd_`` at one
       edge
     - The doorbell is checked against the head before that command, unless
       it waits inside the block (see `Head used by the check`_).
   * - Ownership write and lane lookups on one bank
     - The write goes first. A lane that needs that bank stalls one cycle,
       together with every younger lane, and reads the new word. Guest
       order is kept.
   * - Ownership write and commands already looked up
     - They finish on the old word. The write is answered after they have
       all left, trapped or been discarded (see `Ownership writes`_).
   * - Ring access and fetch read on the ring table
     - They share one port. A ring access suppresses the fetch pick in one
       cycle and uses the port in the next, so it costs one pick. A base
       write never meets a fetch of its own guest, since the guest is
       disabled.
   * - Command trap and ring read on the trap log
     - The trap write goes first. A read of the same row returns the new
       record.
   * - Two traps of different guests in one cycle
     - Both are reported, one cycle apart. Their order at the trap port is
       free.
   * - Disable with reads outstanding
     - Accepted. Their beats are dropped without a count when they return,
       and reads outstanding falls to zero.
   * - Disable with commands in the pipeline or output queue
     - Accepted. Those commands finish normally, leaving at ``cmd_`` or
       trapping, and the head advances for those that leave.
   * - Disabled guest whose dispatched command traps
     - The trap is recorded and reported as usual. The next enable is
       refused until the record has been taken.
   * - Enable or resume with reads outstanding, commands in the pipeline, or
       a record not taken
     - REFUSED. The hypervisor waits for draining and bit 3 of GUEST_STATUS
       to clear, then repeats the request.
   * - Head write with commands in the pipeline, backwards, or past the
       tail
     - REFUSED
   * - Head write and fetch
     - Never meet. The head can be written only while the guest is stopped or
       disabled, and then it has no fetch.
   * - Core reset during a ring request, ring reset during a core request
     - See `Resets`_.

Throughput and latency
----------------------

The lanes check two commands a cycle when the two lookups of a pair hit
different bitmap banks, and never less than one a cycle. Stream s lies in
bank s mod 8 at row s / 8, and domain d in bank d mod 4 at row d / 4. A pair
conflicts only when both of its commands check ownership and they need the
same stream bank, or the same domain bank, at different rows. A command that
already traps in decode (FETCH, OPCODE or RESERVED) reads no bank and never
conflicts, and two lookups of one row share a single read. This rate holds when
enough commands are buffered. The supply that a guest can give depends on
the fabric round trip, and the Linen-CFE block specification (Throughput)
derives how many busy guests the full rate needs.

The testbench reports two figures. Each counts the commands accepted at
``cmd_`` in 1,000 steady-state cycles, with 16 busy guests that each have at
least 64 commands pending, a fabric round trip of 20 cycles at full rate, and
``cmd_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Printed line
     - Traffic
     - Limit
   * - ``FIGURE peak_cmds_per_kcycle N``
     - The two commands of every pair on different banks
     - at least 2,000
   * - ``FIGURE conflict_cmds_per_kcycle N``
     - The two commands of every pair on one bank, different rows
     - at least 1,000
