Glarus-RCS interface
====================

Glarus-RCS is the multicast replica completion scoreboard of one packet slice.
Ingress creates a parent for each multicast packet, with a count of its fabric
copies, and creates the copies themselves as children, each with a bitmap of the
egress ports that still owe a completion. Completion tokens from sixteen egress
ports clear bitmap bits. A child whose bitmap empties decrements its parent, and
a parent whose count reaches zero hands its buffer head pointer to the buffer
manager. This document gives everything that you can see at the ports and
registers, in enough detail to verify the block from it.

Every time in this document is counted in rising edges of ``clk`` unless it says
``pclk``. "Edge k" is a rising edge, and "cycle k" is the clock period that ends
with edge k. A transfer on a valid and ready pair happens at the edge at which
both are sampled high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 5 7 6 8 56

   * - Port
     - Dir
     - Width
     - Side
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - S
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - S
     -
     - Slice datapath reset, active low, asynchronous
   * - ``cmp_valid``
     - in
     - 16
     - W
     - clk
     - Bit p: port p sends a token in this cycle
   * - ``cmp_token``
     - in
     - 512
     - W
     - clk
     - Port p's token in bits 32p+31 to 32p
   * - ``cmp_credit``
     - out
     - 16
     - W
     - clk
     - Bit p: one credit returned to port p
   * - ``rep_valid``
     - in
     - 1
     - N
     - clk
     - Replication request valid
   * - ``rep_data``
     - in
     - 64
     - N
     - clk
     - Replication request
   * - ``rep_ready``
     - out
     - 1
     - N
     - clk
     - Request accepted at an edge where ``rep_valid`` is also high
   * - ``rep_handles``
     - out
     - 24
     - N
     - clk
     - Child handles of the request accepted two cycles earlier
   * - ``rel_valid``
     - out
     - 1
     - E
     - clk
     - Buffer release valid
   * - ``rel_data``
     - out
     - 28
     - E
     - clk
     - Buffer release
   * - ``rel_ready``
     - in
     - 1
     - E
     - clk
     - Buffer manager takes the release
   * - ``pclk``
     - in
     - 1
     - S
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - S
     -
     - APB reset, active low, asynchronous
   * - ``apb_paddr``
     - in
     - 12
     - S
     - pclk
     - Byte address, bits 1 and 0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - S
     - pclk
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - S
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - S
     - pclk
     - Read data, zero when ``apb_pslverr`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - S
     - pclk
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - S
     -
     - Scan shift enable, low in functional use
   * - ``scan_in``
     - in
     - 24
     - S
     - clk, pclk
     - Scan chain inputs; chain 23 is the ``pclk`` chain
   * - ``scan_out``
     - out
     - 24
     - S
     - clk, pclk
     - Scan chain outputs, low in functional use

Every output except ``cmp_credit``, ``rep_ready`` and ``rel_valid`` comes
straight from a register. Those three come from a register through an AND gate
with the synchronized core reset, so that they fall in the cycle in which the
core enters reset. Every input goes straight to a register, except ``rel_ready``,
which drives the load enable of the release output register.

Formats
-------

A handle names a child or a parent entry. Bits [2:0] select one of eight banks,
bit [3] the half of the 64-bit word and bits [10:4] the word. Children and parents
have separate handle spaces of 2,048 entries each. Every parity bit in this
document is even parity: the XOR of all bits of the field, the parity bit
included, is zero.

.. list-table:: Token, 32 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [10:0]
     - Child handle
   * - [14:11]
     - Reporting port, which must equal the port that the token arrives on
   * - [30:15]
     - Reserved, sent as zero and not checked
   * - [31]
     - Parity over the token

.. list-table:: Replication request ``rep_data``, 64 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - Child 0 port bitmap; zero means no child 0
   * - [31:16]
     - Child 1 port bitmap; zero means no child 1
   * - [43:32]
     - Buffer head pointer
   * - [46:44]
     - Queue
   * - [52:47]
     - Child count N of the parent; nonzero only in the parent's first request
   * - [63:53]
     - Parent handle

.. list-table:: Returned handles ``rep_handles``, 24 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [10:0]
     - Child 0 handle, zero when child 0 is not valid
   * - [11]
     - Child 0 valid
   * - [22:12]
     - Child 1 handle, zero when child 1 is not valid
   * - [23]
     - Child 1 valid

.. list-table:: Release ``rel_data``, 28 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [11:0]
     - Buffer head pointer
   * - [14:12]
     - Queue
   * - [25:15]
     - Parent handle
   * - [26]
     - An error was seen on this parent or one of its children
   * - [27]
     - Parity over the release

The tables keep entries in the formats below. You do not see them at the ports,
but the parity injection test and the free-list rules refer to them.

.. list-table:: Child entry, 32 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [10:0]
     - Parent handle; while the entry is on the free list, bits [7:0] hold the next free entry
   * - [26:11]
     - Port bitmap of the completions still owed
   * - [27]
     - Valid
   * - [28]
     - Parity over the entry
   * - [29]
     - Error seen on this child
   * - [31:30]
     - Zero

.. list-table:: Parent entry, 32 bits
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [5:0]
     - Count of children still live or not yet created
   * - [17:6]
     - Buffer head pointer
   * - [20:18]
     - Queue
   * - [21]
     - Valid
   * - [22]
     - Error seen on this parent or one of its children
   * - [23]
     - Parity over the entry
   * - [31:24]
     - Zero

Replication requests
--------------------

A request is accepted at an edge at which ``rep_valid`` and ``rep_ready`` are both
high. A request with N nonzero creates the parent with count N, head pointer and
queue. A request with N equal to zero only adds children to a parent that an
earlier request created. Each nonzero bitmap creates one child with that bitmap
and the request's parent handle. Ingress must send exactly N children in all for
a parent, each with a nonzero bitmap, and may reuse a parent handle once the
buffer manager has taken that parent's release. ``rep_valid`` and ``rep_data``
may change at any edge at which no request is taken.

The handles of a request accepted at edge k are on ``rep_handles`` from edge k+1
to edge k+2 only, in cycle k+2, so the sender samples them at edge k+2. There is no
backpressure on them. In every other cycle both valid bits are low and the
handles are zero. Child 0's handle comes from a different bank than child 1's.
A handle is never returned while the child that it names is live.

``rep_ready`` comes from a register and is high only when the block holds the
resources for two more requests beyond those already accepted, which are two
child handles in each of them from at least four banks. A create never waits for
room, because every bank issues a create in the cycle after it arrives, ahead of
all other work. With uniformly spread handles and no release
backpressure it stays high, so you can send one request in every cycle, which is
two child creations per cycle.

A request with N equal to zero and both bitmaps zero is an empty request. It is
accepted, changes nothing, returns both valid bits low and counts error 8.

Completions
-----------

Each port has four credits. The sender starts from zero credits at reset and may
send one token per cycle while it holds a credit. Each edge at which
``cmp_credit[p]`` is high returns one credit to port p, which pays for a token
from the next edge on. After a core reset the block returns four credits to
every port, one per cycle, once the table sweep has ended. After that it returns
a credit each time a token of that port moves from the port's four staging slots
into its token FIFO, so a port has at most four tokens staged and 64 queued.

A token from port p names a child and clears bit p of its bitmap. Tokens of one
port that name one child bank are processed in the order they arrive. The order
between all other tokens is free. When the last bit clears, the child is freed
and its parent's count is decremented. When the count reaches zero the parent is
freed and its release is sent. The order in which releases of different parents
leave is free.

Without contention, a token sampled at edge 1 as the last one owed by its parent
gives a release that is on ``rel_data`` from edge 11 on, so the buffer manager
can take it at edge 12. The release latency is 11 cycles; the limit is 14.

A release stays on ``rel_valid`` and ``rel_data`` unchanged until the edge at
which ``rel_ready`` is high. Each release is sent exactly once.

Errors
------

An error never changes another entry, and never releases a buffer. Each error
sets its sticky bit in ERR_FLAGS and adds one to ERR_COUNT. One operation
counts at most one error. Parity is checked first, so an entry with bad parity
gives error 4 or 7 alone.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Bit
     - Error
     - What happens to the operation
   * - 0
     - Token format
     - The token's parity is wrong or its port field is not the port it came on. It is dropped after its credit is returned. Its bit stays owed, so the port may send it again.
   * - 1
     - Credit overrun
     - A token arrives on a port that holds no credit, also during the table sweep after a core reset, and at an edge at which a credit returns to a port that held none. It is dropped and no credit is returned for it. Its bit stays owed, so the port may send it again.
   * - 2
     - Child not valid
     - A token names a child that is not live. Nothing changes.
   * - 3
     - Port bit clear
     - A token names a live child whose bit for its port is already clear. The child's error bit is set, and its parent's release will carry the error bit.
   * - 4
     - Child parity
     - A token or a free-list read finds a child entry with bad parity. The entry is not changed. Its parent is never released. A free-list read with bad parity also drops the rest of the bank's free list, whose entries are then lost until the next core reset.
   * - 5
     - Parent not valid
     - A child that completes names a parent that is not live. The child is freed all the same, and nothing else changes.
   * - 6
     - Parent count zero
     - A child that completes names a live parent whose count is already zero. The child is freed all the same, and nothing else changes.
   * - 7
     - Parent parity
     - A child that completes finds its parent entry with bad parity. The child is freed all the same. The parent entry is not changed and the parent is never released.
   * - 8
     - Empty request
     - A request with N equal to zero and no child. Nothing changes.

First error
-----------

ERR_FIRST is new in release 1.1. It tells software which port, child or parent
the first error came from, so that it can clean up the entry or report the
sender.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Contents
   * - [31]
     - Valid: an error has been counted since ERR_FIRST was last cleared.
   * - [19:16]
     - The error's bit in the error table, 0 to 8.
   * - [10:0]
     - The source. Errors 0 and 1: the port on which the token arrived, in [3:0] (for error 0 this is not the token's port field). Errors 2, 3 and 4: the child handle that the token names, or for a free-list read with bad parity the handle of the list head whose entry was read. Errors 5, 6 and 7: the parent handle that the completing child names. Error 8: the request's parent handle.

Every other bit reads zero, and so does the whole register while valid is low.

ERR_FIRST captures an error at the edge at which the error reaches ERR_COUNT,
also while the count is held at 0xFFFF, and only while valid is low. Later errors change ERR_FLAGS and ERR_COUNT alone. Several
errors counted at one edge are ranked, and ERR_FIRST takes the first of them.
An error with a lower number ranks first. Among errors of one number, the lower
port ranks first for errors 0 and 1, and the lower bank (handle bits [2:0])
for errors 2 to 7. Every completion group takes the same number of cycles from
a token to its error count, and every bank the same number from an operation
to its error count. Completion group g serves ports 4g to 4g+3. It reports at
most one token format error per edge and holds any others, oldest first, for
the following edges, so each is counted and ranked at the edge at which it is
reported. The group reads no further tokens while it holds one, so it never
holds more than two.

A read returns ERR_FIRST and clears it, as a read of ERR_COUNT does for the
count. An error counted at the edge at which the core takes the read is not
lost: the read returns the older contents, and ERR_FIRST then holds that
error. A write to ERR_FIRST ends with ``apb_pslverr`` and changes nothing.
Reading ERR_FIRST changes neither ERR_COUNT nor ERR_FLAGS, and reading those
leaves ERR_FIRST as it is.

A core reset clears ERR_FIRST with every other core register, and an error
that was still on its way to the count is lost with it. An APB reset does not
clear ERR_FIRST. A read that the core has already taken when an APB reset drops
the access still clears it, and its data is lost, as for ERR_COUNT.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two tokens for one child in one cycle, from two ports
     - Both clear their bits, one after the other, in an order that is free. If they are the last two, the child completes once.
   * - Two tokens for one child in one cycle, from one port
     - Impossible, since a port sends one token per cycle.
   * - Back-to-back tokens for one child, at any distance
     - Each sees the result of the one before it. The bank's read-modify-write pipeline forwards the result of the operation in the cycle before, and later ones read the table.
   * - A token and a create on one child entry
     - A create only takes a free entry, and a token for an entry that is free is error 2. A token that arrives after the entry has been created again clears a bit of the new child, so the sender must not send tokens for a child whose copies it has already reported.
   * - A decrement and a create on one parent
     - The create is served first, because create operations in a parent bank are always ahead of decrements. A create reaches its bank at least eight cycles before any decrement from its children.
   * - A free and a free-list read in one bank
     - One operation issues per bank per cycle and the free-list head changes at its write-back, so both take effect in turn. No handle is handed out twice and none is lost. A free-list read, which a bank issues while its free-handle buffer holds one handle or none, goes ahead of token operations and may follow one.
   * - Two children of one parent complete in one cycle
     - Both decrements reach the parent bank in the same cycle and are applied one after the other.
   * - An APB access and a core reset
     - See Resets below.

Registers
---------

The registers sit in the core clock domain. An APB access crosses to it by a
request and acknowledge handshake and takes about five ``pclk`` cycles, and at
most twelve, from the setup phase to the edge at which it ends. The core does
not need ``pclk``, which may stop between accesses and may start after the core
runs. Reads return ``apb_prdata``; writes take ``apb_pwdata``. Every access to
an address not in the table, every write to a read-only or read-clear register
and every access while the core is not running ends with ``apb_pslverr`` high
and has no effect. A read that ends with ``apb_pslverr`` returns zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x52435301
   * - 0x004
     - STATUS
     - RO
     - [0] running: the table sweep after the last core reset has ended. [11:8] ``CONFLICT_DEPTH``.
   * - 0x008
     - INJECT
     - RW
     - [0] write the next created child (child 0 when a request creates two) with bad parity. [1] write the next created parent with bad parity. Each bit clears itself when used. A write in the cycle in which a bit is used takes precedence.
   * - 0x00C
     - ERR_FLAGS
     - RW1C
     - [8:0] one sticky bit for each error in the error table. Writing 1 clears a bit; an error in the same cycle keeps it set.
   * - 0x010
     - ERR_COUNT
     - RC
     - [15:0] errors counted since the last read, held at 0xFFFF. A read returns the count and clears it; errors in the cycle of the read are kept for the next.
   * - 0x014
     - CMP_COUNT
     - RO
     - Tokens that cleared a bitmap bit, modulo 2^32
   * - 0x018
     - REL_COUNT
     - RO
     - Releases handed over at the port, modulo 2^32
   * - 0x01C
     - CHILD_COUNT
     - RO
     - Children created, modulo 2^32
   * - 0x020
     - POP_COUNT
     - RO
     - Free-list reads, modulo 2^32. Each child bank hands out handles from a buffer of four free handles. A handle that the bank has handed out before since the last core reset enters that buffer only when its child is freed while the buffer has room, or by a free-list read; a child freed while the buffer is full goes onto the free list.
   * - 0x024
     - ERR_FIRST
     - RC
     - New in release 1.1. [31] valid, [19:16] error, [10:0] source of the first error counted since the last read. See First error above. In release 1.0 this address is refused.
   * - 0x040 + 4b
     - FREE_COUNT b
     - RO
     - [8:0] free entries of child bank b (0 to 7): never used, waiting in the free-handle buffer, on the free list and being read from it. With no child of bank b live it is 256.

Resets
------

``rst_n`` is the slice datapath reset. It is synchronized to ``clk`` by two
registers, and the core is in reset from the second edge after ``rst_n`` falls to
the second edge after it rises. While the core is in reset, ``cmp_credit``,
``rep_ready`` and ``rel_valid`` are low, tokens and requests are ignored, and every
core register is cleared. After the reset the block writes every child and parent
entry invalid with good parity, all sixteen banks at once in 128 cycles. Only
then is it running: STATUS[0] rises, the first credit of every port and
``rep_ready`` come at the 131st edge after the core leaves reset, and the other
three credits at the three edges after it.
No port accepts a transfer from the moment the core enters reset until it is
running. The edge at which the core enters reset is the last at which transfers
take place, because the handshakes of the cycle before it are still high. A
request or token taken at that edge is forgotten by the reset like every other,
and a release handed over at that edge counts. A core reset alone leaves the APB
side running.

While ``rst_n`` is low the neighbours must do the following, because a core reset
forgets every child and parent:

- The egress schedulers clear their credits, drop the completions that they owe,
  and send no token for a copy that the fabric delivers after the reset began.
  The slice flushes the fabric copies of the scoreboard's children during the
  reset.
- Ingress drops a request in progress, forgets every child handle, and takes
  back every parent handle, since no release will come for them.
- The buffer manager drops a release in progress and takes back every buffer
  that the scoreboard held.

``presetn`` resets the APB side alone. It is synchronized to ``pclk`` by two
registers, and the APB side is in reset from the third ``pclk`` edge after
``presetn`` falls to the second edge after it rises. An access can still end at
the edge at which it enters reset. While it is in reset, ``apb_pready`` is low,
an access in progress is dropped, and the core goes on.
If the core had already started that access, its effect stands. The first access
after ``presetn`` rises is served normally.

An APB access meets a core reset in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The access starts while the core is in reset or sweeping
     - It ends with ``apb_pslverr`` after at most three wait states and has no effect.
   * - The core enters reset after the access started and before its answer reached the APB side
     - The access ends with ``apb_pslverr``, within five ``pclk`` cycles after the core left the running state. Whatever the access changed was cleared by the reset, as every core register was.
   * - The core answered before it entered reset
     - The access ends normally with its true read data. The core keeps its answer through the reset until the APB side has taken it. A write's effect was then cleared by the reset.
   * - A request still held when the core leaves reset
     - It is refused and has no effect. The core takes only a request that rises while it is running.

Test mode
---------

With ``scan_en`` high every register of the block shifts from ``scan_in`` to
``scan_out`` on its own clock: chains 0 to 22 on ``clk`` and chain 23 on
``pclk``, each of at most 500 registers. The chains invert data wherever the
scan cells do. The table contents are not on a chain. Return ``scan_en`` low and
apply both resets before functional use: a scan shift leaves every register
and the table contents random.
