Glarus-RCS plan
===============

Glarus-RCS is the replica completion scoreboard of one packet slice, built as one
flat block, ``rcs``, in ASAP7 with a 900 MHz core clock ``clk``, a 100 MHz APB
clock ``pclk`` and twenty ``fakeregfile_128x64`` macros. What you see at its ports
and registers is in the interface document. This plan gives its units, pipelines,
memories, clocks, floorplan and the budgets behind them.

Data flow
---------

Tokens enter sixteen completion ports on the west edge and land in four token
FIFO macros, one per group of four ports. Each group drains one token per cycle
into a lane. The completion crossbar sends the four lanes to eight child bank
engines by handle bits [2:0]. A child engine clears the port's bit in its table
entry and, when the bitmap empties, sends a child-done operation through the chain
crossbar to one of eight parent bank engines. A parent engine decrements the
count and, when it reaches zero, puts the release into its release buffer. The
release arbiter sends one release per cycle to the east port. Replication
requests enter at the north edge. The replication intake takes child handles
from the child banks and sends create operations to the child and parent banks.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Count
     - Job
   * - ``rcs``
     - 1
     - Top: reset synchronizers, the running flag, output gating, scan ports
   * - ``rcs_cmp_group``
     - 4
     - Four ports: staging, credits, FIFO write and read arbitration, one FIFO macro, one lane
   * - ``rcs_cmp_xbar``
     - 1
     - Four lanes to eight child banks, grants within each bank's room
   * - ``rcs_child_bank``
     - 8
     - Create register, conflict queue, read-modify-write pipeline with forward, free list, child-done buffer, clock gate, table sweep
   * - ``rcs_chain_xbar``
     - 1
     - Eight child-done buffers to eight parent banks, two per parent bank per cycle, round robin
   * - ``rcs_parent_bank``
     - 8
     - Create register, conflict queue, read-modify-write pipeline with forward, release buffer, clock gate, table sweep
   * - ``rcs_release_arb``
     - 1
     - Eight release buffers to the east port, round robin, output register and skid register
   * - ``rcs_rep_intake``
     - 1
     - Request register, child allocation, create operations, handle return, ``rep_ready``
   * - ``rcs_apb_regs``
     - 1
     - APB slave on ``pclk``, handshake to the core, registers and counters on ``clk``
   * - ``rcs_sram_128x64``
     - 20
     - Wrapper of ``fakeregfile_128x64``
   * - ``rcs_clock_gate``
     - 16
     - Wrapper of the ICG cell
   * - ``rcs_sync``
     -
     - Two-register synchronizer
   * - ``rcs_reset_sync``
     - 2
     - Reset synchronizer

Each module sits in a file of its own name under ``rtl/``. Registers are reset
synchronously by the synchronized reset of their domain, because the ASAP7 scan
cells have no reset pin. The signal ``reset`` below is that synchronized core
reset, active high.

Completion group
~~~~~~~~~~~~~~~~

Each port has four staging slots, written straight from the pins. A token that
arrives while the port holds no credit is dropped as error 1. Each port keeps the
credits that the sender holds (``held``) and the credits that it owes
(``owed``); staged tokens, held credits and owed credits add up to four. Reset
sets ``owed`` to four, and one credit pulse leaves per cycle while ``owed`` is
nonzero and the core is running. Writing one or two tokens into the FIFO adds one
or two to ``owed``.

The FIFO macro holds 32 words for each port at word addresses 32q to 32q+31, q
being the port within the group, two tokens to a word. Each port keeps write and
read pointers in tokens (six bits each) and a count of its queued tokens (seven
bits, 0 to 64). Each cycle the write
arbiter picks one port, round robin among those with a staged token and FIFO
room, and writes a full word when two tokens are staged and the write pointer is
even, or else one half word with the mask. Each cycle the read arbiter picks one
port, round robin among those with queued tokens, and reads its word at the read
pointer, taking its one or two tokens. The read issues only when the lane buffer
holds no more than two tokens, counting those of a read in flight, so the four
token lane buffer never overflows and a stream of half words still drains one
token per cycle. A read of the word written at the same edge returns the old
word, which is why a read only covers tokens written at earlier edges.

At the lane each token's parity and port field are checked. A bad token is
dropped as error 0. A good one keeps only its entry index (handle bits [10:3]),
its bank (bits [2:0]) and its port, 15 bits.

Ports of ``rcs_cmp_group #(GROUP)``: ``clk``, ``reset``, ``running``,
``cmp_valid[3:0]``, ``cmp_token[127:0]``, ``cmp_credit[3:0]`` (registered),
``lane_valid``, ``lane_handle[10:0]``, ``lane_port[3:0]`` (the lane buffer's
head, registered), ``lane_grant`` (from the crossbar), ``err_token``,
``err_credit[3:0]``.

Completion crossbar
~~~~~~~~~~~~~~~~~~~

Each child bank reports the free slots of its conflict queue as ``room``, from a
register. For each bank the crossbar grants the lanes that address it, starting
from a lane that rotates each cycle, up to ``room``. A granted lane pops its head
at the edge. A lane whose bank is full holds its token. Since the queue pops at
most one operation per cycle, the registered room can only understate the true
room, and no operation is ever refused.

Ports of ``rcs_cmp_xbar``: ``clk``, ``reset``, ``lane_valid[3:0]``,
``lane_handle[43:0]``, ``lane_port[15:0]``, ``lane_grant[3:0]``,
``bank_room[8*4-1:0]`` (four bits a bank), ``bank_push[8*4-1:0]`` (bit 4b+l:
lane l pushes into bank b), ``op_entry[31:0]`` and ``op_port[15:0]`` (the lanes'
entry index and port, shared by all banks).

Child bank engine
~~~~~~~~~~~~~~~~~

One operation issues per cycle, in this order: the table sweep after reset, the
create register, a free-list read, the head of the conflict queue. This is the
order of releases 1.3 and 1.4, which carry it in ``grade/1ghz/rtl.patch`` on top
of the frozen RTL (section The 1 GHz grade). An
issued operation's address is captured by the macro at the issue edge (stage 1).
In the next cycle the macro's data, or the forwarded result, is modified and
written back, and the result register is loaded at the same edge (stage 2).
Only the operation issued in the next cycle can read stale data: if it names the
same entry it takes the result register through the forward mux. A write uses
the bit mask of its half, so the other entry of the word needs no forward.

- A create writes the whole entry (valid, bitmap, parent handle, error clear,
  parity) without using the read data.
- A token operation checks parity, valid and the port bit, clears the bit, and
  writes back. If the bitmap is then zero the entry is freed and a child-done
  operation (parent handle, error bit) goes into the child-done buffer. A token
  operation issues only when the two-entry child-done buffer has room for it and
  for the operation in flight.
- A free-list read (pop) reads the head of the free list and moves the head to
  the next entry. The popped entry goes into the free-handle buffer.

Free list. Each bank hands out entries from a four-entry free-handle buffer. After
reset a counter refills it with the 256 never-used entries, one per cycle while
the buffer has room. A freed entry goes into the buffer when it has room, and is
written as zero. Otherwise it is linked onto the free list: its word gets the
current head in bits [7:0] and the head register takes the entry. A pop issues
when the counter is used up, the list is not empty, the buffer holds one handle
or none, no create takes the slot and no pop is in flight. It goes ahead of a
token operation, so that a bank kept busy by tokens still refills its buffer,
and pops take at most every other slot. A token operation in flight moves the
head only when it links a freed entry while the buffer is full, which never
meets a wanted pop. So at most one pop is ever in flight, it never reads a head
that is about to change, and the buffer always has room for its result.
Never-used entries, buffer, list, the pop in flight and the live children always
add up to 256; FREE_COUNT reports the first four summed.

Allocation. The bank shows its buffer's head entry and count from registers.
When the intake allocates from the bank, the bank pops the buffer and loads a
create for that entry into its create register at the same edge. Once the bank
has swept, the create issues in the next cycle, ahead of all other work, so the
register is free again at every edge and the intake needs no room signal for it.
The parent bank's create register works the same way.

Clock gate. Every register of the bank sits behind one ``rcs_clock_gate`` whose
test enable is ``scan_en``. The enable is high while the bank is in reset or
sweeping, when an operation or an allocation arrives, while a queue or the
child-done buffer is not empty or an operation is in flight, and while the
buffer wants a refill from the counter or from the list. Including reset lets
every gated register see the synchronous reset; including the refill terms lets
a pop complete in a bank that has no other work.

Ports of ``rcs_child_bank #(BANK, CONFLICT_DEPTH)``: ``clk``, ``reset``,
``scan_en``, ``swept``, ``tok_push[3:0]``, ``tok_entry[31:0]``,
``tok_port[15:0]``, ``room[3:0]``, ``alloc``, ``alloc_parent[10:0]``,
``alloc_bitmap[15:0]``, ``alloc_bad_parity``, ``hand_entry[7:0]``,
``hand_count[2:0]``, ``done_valid``,
``done_parent[10:0]``, ``done_error``, ``done_grant``, ``err_invalid``,
``err_port_clear``, ``err_parity``, ``completed``, ``popped``,
``free_count[8:0]``.

Parent bank engine
~~~~~~~~~~~~~~~~~~

Creates issue first, from a create register, then decrements from the
conflict queue, which takes up to two child-done operations per cycle. A create
writes the whole entry and passes through stage 2 like any operation, so the
forward covers a decrement right behind it. A decrement checks parity, valid and
a nonzero count, subtracts one and writes back, or, at zero, writes the entry
invalid and puts the release into the two-entry release buffer. A decrement
issues only when the release buffer has room for it and for the operation in
flight; creates produce no release and issue regardless. The clock gate follows
the child bank's rule without the refill terms.

Ports of ``rcs_parent_bank #(BANK, CONFLICT_DEPTH)``: ``clk``, ``reset``,
``scan_en``, ``swept``, ``create``, ``create_entry[7:0]``,
``create_count[5:0]``, ``create_head[11:0]``, ``create_queue[2:0]``,
``create_bad_parity``, ``dec_push[1:0]``,
``dec_entry[15:0]``, ``dec_error[1:0]``, ``room[3:0]``, ``rel_valid``,
``rel_data[27:0]``, ``rel_grant``, ``err_invalid``, ``err_zero``,
``err_parity``.

Chain crossbar
~~~~~~~~~~~~~~

For each parent bank the chain crossbar grants up to two child banks whose
child-done head addresses it, within the parent bank's registered room, starting
from a child bank that rotates each cycle.

Ports of ``rcs_chain_xbar``: ``clk``, ``reset``, ``done_valid[7:0]``,
``done_parent[87:0]``, ``done_error[7:0]``, ``done_grant[7:0]``,
``parent_room[31:0]``, ``dec_push[15:0]``, ``dec_entry[127:0]``,
``dec_error[15:0]`` (two slots per parent bank).

Release arbiter
~~~~~~~~~~~~~~~

The output register drives ``rel_valid`` and ``rel_data``. It loads when it is
empty or ``rel_ready`` is high, from the skid register if that holds a release,
else from the arbiter. The arbiter grants one release buffer, round robin, only
while the skid register is empty, and its release goes to the output register if
that loads at the same edge, else to the skid register. ``rel_ready`` thus
reaches only the output register's load enable and the skid register's, and the
arbiter sees a registered condition.

Ports of ``rcs_release_arb``: ``clk``, ``reset``, ``buf_valid[7:0]``,
``buf_data[223:0]``, ``buf_grant[7:0]``, ``rel_valid`` (before reset gating),
``rel_data[27:0]``, ``rel_ready``, ``released`` (a pulse per handover).

Replication intake
~~~~~~~~~~~~~~~~~~

A request is captured in the request register at the edge of its handshake
(edge k). In the next cycle the intake allocates child 0 from the first eligible
bank at or after a rotating pointer and child 1 from the next eligible one. A bank
is eligible when its buffer holds a handle.
The allocations, the parent create and the handle register all take effect at
edge k+1. ``rep_ready`` is loaded at the same edge: it is high when, after this
cycle's allocations, at least four banks are still eligible. Two later requests
can then take two handles each from distinct banks. A parent bank takes at most
one create at an edge, since one request is accepted at an edge, and it issues
that create in the next cycle, so no parent room is needed. The parity injection
flags from the registers are applied to the first child, and the first parent,
created after they are set.

Ports of ``rcs_rep_intake``: ``clk``, ``reset``, ``running``, ``rep_valid``,
``rep_data[63:0]``, ``rep_ready`` (before reset gating), ``rep_handles[23:0]``,
``hand_entry[63:0]``, ``hand_count[23:0]``,
``alloc[7:0]``, ``alloc_parent[10:0]``, ``alloc_bitmap[127:0]``,
``alloc_bad_parity[7:0]``, ``create[7:0]``,
``create_entry[7:0]``, ``create_count[5:0]``, ``create_head[11:0]``,
``create_queue[2:0]``, ``create_bad_parity``, ``inject_child``,
``inject_parent``, ``inject_child_used``, ``inject_parent_used``,
``err_empty``, ``created[1:0]``.

APB registers
~~~~~~~~~~~~~

On ``pclk``, the slave holds address, write flag and write data in registers and
raises a request, but only while the synchronized running flag is high. While
the running flag is low it ends the access at once with ``apb_pslverr``. While
the acknowledge of the access before is still seen high, it waits until it has
seen the acknowledge low at two edges in a row, so that an old acknowledge is
never taken for the new one. When the acknowledge arrives it takes the core's answer (read
data and refused flag), drives ``apb_pready`` for one cycle and drops the
request. If the running flag falls while the request waits, it ends the access
with ``apb_pslverr`` and drops the request.

On ``clk``, a request is taken on its rising edge, seen through a synchronizer.
The register that detects the edge resets to high, so a request held across a
core reset is never taken. A request that rises while the core is not running is
refused. The core performs the access in one cycle, loads its answer registers
and raises the acknowledge, which falls after the request falls. The answer
registers are not reset, so an answer captured before a core reset stays stable
until the APB side has read it. The synchronizer registers are not reset either,
so each side sees the other's true state as soon as its own reset ends.

Held signals cross by the handshake: address, write flag and write data from
``pclk`` to ``clk``, read data and refused flag back. Each is stable from before
the request (or acknowledge) rises until after it falls.

Ports of ``rcs_apb_regs``: ``pclk``, ``apb_reset``, the ``apb_`` ports,
``clk``, ``reset``, ``running``, ``conflict_depth[3:0]``, error pulse vectors,
counter pulse vectors, ``free_count[71:0]``, ``inject_child``,
``inject_parent``, ``inject_child_used``, ``inject_parent_used``.

First error register
~~~~~~~~~~~~~~~~~~~~

ERR_FIRST is added in release 1.1 as an ECO on the routed layout of release 1.0,
so the new logic sits beside the error pulses that already exist and changes no
port or budget of release 1.0. The error pulses, ``alloc_parent``, the units'
``s2_entry_q`` and ``rd_port`` registers and the read multiplexer gain loads,
so their paths are timed again on the ECO's layout. Each unit that reports errors gains a
register of its source, loaded at the edge at which it loads its error pulse:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - New registers
     - Contents
   * - Completion group
     - ``err_port_q[1:0]``, ``pend_port_q``, 6 bits
     - The port of the reported token format error, and of up to two still held back, oldest first
   * - Child bank engine
     - ``err_entry[7:0]``
     - ``s2_entry_q`` of the operation that raised the pulse, on the bank's gated clock
   * - Parent bank engine
     - ``err_entry[7:0]``
     - The same, for the parent bank
   * - APB registers
     - ``e_first_*``, ``n_first_*``, ``err_first_*``, 48 bits
     - The ranked first error at the event and count stages, and ERR_FIRST itself

The request's parent handle for error 8 is ``alloc_parent``, which already
leaves the replication intake beside the empty-request pulse. Both come from
the request register in the same cycle, so they need no new register.

A completion group reads no token while a format error is held (release 1.0's
read rule), so it holds at most two. The
assertion ``a_err_bound`` checks that bound, which sizes ``pend_port_q``.

In ``rcs_apb_regs`` the first error of the cycle is chosen straight from the
error pulses and their sources, at the edge at which the event registers load.
A lowest-set-bit search picks the port or bank within each error, a second
search over the nine errors picks the error, and a multiplexer selects its
source. The result then follows the count stage, so ERR_FIRST loads at the edge
at which ERR_COUNT adds the error. ERR_FIRST loads while its valid bit is low or
when the core takes a read of it, which gives the read-clear of ERR_COUNT with no
extra case. Only the valid bits and ERR_FIRST have a reset. The source and stage
registers load in every cycle and are read only beside a valid bit. The first
stage loads zero error and source without an error, so ERR_FIRST reads zero
whenever its valid bit is low.

The selection path starts at the units' error and source registers and ends at
``e_first_*``. It crosses the die as the event pulses do, and adds about ten
levels of logic (two searches, an 8-to-1 and a 9-to-1 multiplexer). At about
25 to 35 ps a level at SS, with 150 to 250 ps of buffered wire, clock to output,
setup and skew, it needs 550 to 750 ps of the 1,111 ps cycle. The stage and read paths inside the unit are as short as
those of ERR_COUNT. The read multiplexer gains one input.

The new registers are scan cells like every other. Each group of new registers
of one unit joins an existing chain on ``clk`` next to that unit's registers, so
the longest chain grows from 361 to at most 409 registers, within 500. Each new
register takes its clock from a leaf net of the tree that clocks its unit's
error registers: the gated clock of a bank, or ``clk`` in the completion groups
and the APB registers. No tree cell is added or moved.

Resynthesis of the patched RTL gives 200 more registers and 597 more cells than
release 1.0's 42,359 (the synthesis count, macros and ties included). The ECO copies the fan-in cones of the new registers and
of the 17 registers whose next state changes (16 read data bits and the refused
flag) from that netlist into the routed layout, about 780 gates without their
buffers, and removes the gates that no longer drive anything. With repair
buffers, the ECO's ceiling is 1,500 cells added.

Memories
--------

``rcs_sram_128x64`` wraps one ``fakeregfile_128x64`` with both clock pins on
``clk``. Its ports are ``clk``, ``read_enable``, ``read_address[6:0]``,
``read_data[63:0]``, ``write_enable``, ``write_address[6:0]``,
``write_data[63:0]``, ``write_mask[63:0]``. The macro's read data holds until the
next read. The simulation model in ``sim/`` returns the old word to a read of the
word that is written at the same edge, and writes only the bits whose mask bit is
high.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 1
     - Token into its staging slot
   * - 2
     - Token written into its FIFO macro
   * - 3
     - Read address captured by the FIFO macro
   * - 4
     - Read data into the lane buffer, after the token check
   * - 5
     - Crossbar into the child conflict queue
   * - 6
     - Child read address captured
   * - 7
     - Forward, bit clear, zero detect, parity; write-back and child-done captured
   * - 8
     - Chain crossbar into the parent conflict queue
   * - 9
     - Parent read address captured
   * - 10
     - Forward, decrement, zero detect; write-back and release captured
   * - 11
     - Release in the output register, on ``rel_valid``

The release latency is 11 cycles against a limit of 14.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 1,111 ps
     - Every register of the core, the forty macro clock pins, and the core side of the APB handshake
   * - ``pclk``
     - 10 ns
     - The APB slave: held address and data, request, answer capture and the APB outputs

The clocks are asynchronous. Three signals cross from one to the other, each
through an ``rcs_sync`` of two registers: the request (``pclk`` to ``clk``), the
acknowledge and the running flag (``clk`` to ``pclk``). The address, write flag,
write data, read data and refused flag are held registers, read only on the far
side's synchronized request or acknowledge. Each crossing path is bounded by one
core period (1,111 ps) with no hold check, so the held data settles well before
the synchronized control that qualifies it.

``rst_n`` and ``presetn`` enter ``rcs_reset_sync`` instances of two registers
each, and every register of the domain takes the synchronized reset as a
synchronous reset. The asynchronous inputs are bounded to one core period as
well.

Test mode
---------

Every register becomes an ASAP7 scan register (``SDFHx1``) after the floorplan,
and the chains are stitched by location after global placement: chains 0 to 22
on ``clk`` and chain 23 on ``pclk``, at most 500 registers each. The scan cells
have only an inverted output, so a chain inverts where it passes through one.
No chain ends on the first register of a synchronizer. ``scan_en`` drives the
scan enable of every register through its own buffer tree, and the test enable
of the sixteen bank clock gates, so that the gated registers shift whatever
their enable. In ``shift`` mode both clocks run at 10 ns.

Sizes
-----

The conflict queues set most of the area. The first synthesis at depths 4, 6 and
8 gave 42,389, 44,364 and 45,860 cells (the run record Conflict depth from the
first synthesis). ``CONFLICT_DEPTH`` is 8, because on the workload it gives
about 4,000 completions per 1,000 cycles against about 3,810 at depth 4, and it
leaves more room for a hammered bank (review row R11). The block then held 9,428
registers. Since the create queues became single registers (review row S6),
synthesis gives 42,339 cells and the block holds 8,356 registers in its scan
chains (run 08). The outline, the bands and the macro columns are derived from
the synthesized area in the layout guide, section Floorplan.

Throughput
----------

At the peak offered load each child bank receives half a token per cycle on
average (four lanes over eight banks) and one create for every child that the
workload completes. A workload with four owed ports per child and 3.5
completions per cycle creates 0.875 children per cycle, about 0.11 per bank.
Free-list reads are needed only for entries that found the free-handle buffer
full when they were freed. Since frees and allocations balance in steady state
and the buffer refills first from frees, these reads stay well under one per
allocation, and each takes a slot from the token operations. Each child bank is then busy
about 0.6 to 0.7 of its cycles, and each parent bank about 0.11. The lanes lose
throughput only when two or more of them wait on one bank whose queue is full;
with eight entries per queue this is rare. The workload run measures the
result (``FIGURE completions_per_kcycle``, goal 3,500).

A child-done operation needs room for itself and for one in flight in the
two-entry child-done buffer, so a bank whose every token completes a child
issues at most two tokens in three cycles. That still exceeds the half token
per cycle that a bank receives.

Port budgets
------------

Ports are timed from the mean clock arrival at the registers, so the budget
inside the block is the period less the outside delay and the setup
uncertainty, less the register's own setup and the clock skew to it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Path
     - Outside (ps)
     - Inside (ps)
     - Logic inside
   * - ``cmp_valid``, ``cmp_token`` to staging
     - 555
     - 521
     - Input buffer, wire to the port strip, slot load enable
   * - ``rep_valid``, ``rep_data`` to the request register
     - 445
     - 631
     - Input buffer, wire, load enable
   * - ``rel_ready`` to the ``rel_`` output and skid registers
     - 500
     - 576
     - Input buffer, fan-out to 30 load enables at the east strip
   * - Registers to ``cmp_credit``
     - 555
     - 521
     - Clock to output, reset gate, output buffer
   * - Registers to ``rep_ready``, ``rep_handles``
     - 445
     - 631
     - Clock to output, reset gate on ``rep_ready``, output buffer
   * - Registers to ``rel_valid``, ``rel_data``
     - 500
     - 576
     - Clock to output, reset gate on ``rel_valid``, output buffer
   * - APB inputs and outputs
     - 4,000
     - 5,965
     - Held registers and the APB state machine on ``pclk``

Every input meets a register within a few microns of its pin, so the longest of
these paths is a few buffers. The hold budget at the ports is the clock's
arrival at the register less the mean arrival, which the tree keeps within its
skew.

Neighbour clock arrivals
~~~~~~~~~~~~~~~~~~~~~~~~

The egress schedulers and the buffer manager build their trees to 350 ps at SS,
the requirements' insertion cap, and their port registers see the clock then. A
neighbour that launches later than this block's registers takes the difference
from input setup, and one that captures later takes it from output hold. The
budgets above count from this block's own mean arrival, so the tree is built
toward the same figure: each clock is delayed at its pin while its latest sink
stays within 350 ps. What remains between the neighbours' figure and this
block's mean arrival must fit in the slack of every port path.

At FF a tree built to 350 ps at SS arrives earlier. This block's own tree gives
the ratio. Its registers' mean arrival of ``clk`` is 305.7 ps at SS and 178.5 ps
at FF (run 08), a ratio of 0.584, so a 350 ps tree arrives at 204.4 ps at FF.
Port hold at FF is timed against 205 ps, the later edge being the harder case
for output hold, which binds there.

.. list-table:: Outside clock arrivals that every port tolerates (run 08)
   :header-rows: 1
   :widths: 28 12 30 30

   * - Interface
     - Clock
     - SS (ps)
     - FF (ps)
   * - ``cmp_``
     - ``clk``
     - 245.4 to 405.1
     - 154.9 to 222.0
   * - ``rep_``
     - ``clk``
     - 229.3 to 388.3
     - 147.8 to 217.8
   * - ``rel_``
     - ``clk``
     - 223.2 to 387.1
     - 144.3 to 214.5
   * - ``apb_``
     - ``pclk``
     - 252.9 to 383.3
     - 151.1 to 207.0
   * - ``scan_`` (shift)
     - ``clk``
     - 238.1 to 398.1
     - 148.6 to 220.3
   * - ``scan_`` (shift)
     - ``pclk``
     - 235.7 to 408.1
     - 142.2 to 218.9

Every window holds the neighbours' 350 ps at SS and 205 ps at FF, and this
block's own earliest and mean register arrivals. The lower end is set by input
hold or output setup, the upper end by input setup or output hold.
``make port-window`` times each interface with the outside clock at these
arrivals and prints the windows.

Port hold
~~~~~~~~~

Releases 1.0 and 1.1 give each output a hold budget of zero from the mean
register arrival. That takes the neighbour's register as clocked at that mean
and as needing no hold time of its own, while a neighbour built to the 350 ps
cap is clocked about 40 ps later at SS and 25 ps later at FF, and its
DFFHQNx1 needs 10 to 23 ps of hold. Release 1.2 holds every output at such a
neighbour. Its output hold budget is the neighbour's arrival at the cap, less
this block's mean register arrival, plus the neighbour register's Liberty hold
time, and at least the specification's 50 ps.

The hold time is the worst entry of DFFHQNx1's hold table for a falling data
edge, with data transitions up to 80 ps and clock transitions up to 40 ps,
which cover the block's output buffers into 10 fF and a neighbour's leaf. The
mean arrival is release 1.1's, as sign-off's constraints helper takes it for
the port budgets and, where larger budgets follow, as the port window takes it
over the flops alone (run 14).

.. list-table:: Output hold budget by clock and corner, in ps
   :header-rows: 1
   :widths: 12 10 14 22 14 16 12

   * - Clock
     - Corner
     - Neighbour
     - Mean arrival, sign-off / port window
     - Hold time
     - Sum
     - Budget
   * - ``clk``
     - SS
     - 350
     - 309.7 / 307.7
     - 23.0
     - 63.3 / 65.3
     - 66
   * - ``clk``
     - FF
     - 205
     - 181.3 / 179.7
     - 14.3
     - 38.0 / 39.6
     - 50
   * - ``pclk``
     - SS
     - 350
     - 308.0 / 309.1
     - 23.0
     - 65.0 / 63.9
     - 65
   * - ``pclk``
     - FF
     - 205
     - 172.0 / 172.5
     - 14.3
     - 47.3 / 46.8
     - 50

One SDC serves both corners, so each clock takes its largest budget: every
output on ``clk`` (``cmp_``, ``rep_``, ``rel_`` and the scan outputs of chains 0
to 22) has ``-min -66``, and every output on ``pclk`` (``apb_`` and the scan
output of chain 23) has ``-min -65``. These constraints are in
``eco/port_hold/`` and serve release 1.2 alone.

With these budgets release 1.1's outputs miss hold by up to 34 ps at FF (``rel_``).
The ECO puts HB4xp67 delay cells in front of each output's port buffer, one at
a time, until the output holds by 5 ps. One cell adds 35 to 45 ps at FF and
about twice that at SS, where the outputs have over 170 ps of setup slack, so
each output needs one cell or two. The ECO's goal is therefore at most 256
cells added for the 128 outputs.

Clock tree
----------

The tree starts at the ``clk`` pin on the south edge, under the center strip,
and reaches every register and all forty macro clock pins within 350 ps, with
a skew of at most 80 ps. Delay buffers at the ``clk`` and ``pclk`` pins bring
each tree's latest sink close to 350 ps, the figure that the neighbours build
to (section Neighbour clock arrivals). In run 08 the latest sink of ``clk`` is
at 341.6 ps at SS with a skew of 20.2 ps, and that of ``pclk`` at 330.9 ps. The farthest sinks lie at the north corners, about
60 um across and 190 um up from the root, so the trunk runs on M5 and above.
The macros' clock pins are sinks with their real load, one leaf buffer for each
macro, so that they are balanced with the registers beside them. The sixteen
gated branches are balanced against the free registers.

The one-cycle forward in each bank engine starts at a macro's read data, which
the tree clocks at the same time as the engine's registers. Its path, the
macro's 218 ps read with a 10% derate, the forward multiplexer, the modify
step, zero detect and parity, and the macro's 50 ps write setup, leaves about
half the period spare at SS.

Hold at the macros
------------------

The macro's Liberty is typical only and asks for 50 ps of hold on every input
at every corner, 55 ps with its 10% derate, plus 10 ps of hold uncertainty. A
register's clock-to-output at FF is about 20 ps, so each path from a register to
a macro input needs about 45 ps more delay, or one or two delay cells. Twenty
macros have 2,880 inputs, so about 3,000 to 6,000 small delay cells (170 to
350 um2) are expected, within the limit of 10% of the cell area for hold
buffers (about 750 um2).

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that carry
only power, as the layout guide, section Power grid, gives in detail. Static
drop is judged at the typical corner (0.7 V), where 2.5% is 17.5 mV on each of
VDD and VSS, with 3 mW in each macro (60 mW) on top of the logic's power from
the workload run. The block is fed at its M9 straps from feed points at a bump
pitch that a chip integrator would use. The chip's own grid above the block
adds its drop to this one, so the 2.5% is this block's share.

The 1 GHz grade
---------------

Release 1.3 runs ``clk`` at 1,000 ps with release 1.2's function, pins, pin
order and outline, so that it takes release 1.2's place in the slice. It is a
new layout from synthesis on, of release 1.2's RTL (the frozen RTL with
ERR_FIRST) with one change, which the period does not call for: a child bank's
free-list read goes ahead of its token operations (section Child bank engine).
The core ports keep their share of the period:
completions 500 ps outside (50%), replication 400 ps (40%) and release 450 ps
(45%); APB and scan keep 4 ns. Crossings and the asynchronous inputs are bounded
by one core period, 1,000 ps.

Period budget
~~~~~~~~~~~~~

At 900 MHz release 1.0 met setup at SS with about 120 ps to spare, and the
grade takes 111 ps from every core path. The table gives each path class's worst
setup slack at SS on the routed layouts, by the layout tool's extraction
(``make path-budget``, run 16): what the 1,111 ps clock left in release 1.0
and what the 1,000 ps clock leaves in the grade. Each slack counts the 35 ps of
setup uncertainty, the 5% derate on cells and wires and twice that on the
macro.

.. list-table:: Worst setup slack by path class at SS, in ps (run 16)
   :header-rows: 1
   :widths: 28 42 15 15

   * - Path
     - Logic
     - Release 1.0, 1,111 ps
     - Grade, 1,000 ps
   * - Bank one-cycle forward
     - The macro's 218 ps read, 239.8 ps with its 10% derate, then parity,
       the forward multiplexer and the bank's counts, 18 to 20 stages
     - 147.8
     - 85.5
   * - Token FIFO read
     - The macro's read, token check and the lane room flag
     - 160.3
     - 106.4
   * - Completion crossbar
     - Lane valid to a child bank's room count, 19 to 22 stages; the room
       counts back to the lanes
     - 169.9
     - 119.2
   * - Chain crossbar
     - Child done to a parent bank's room count
     - 171.6
     - 100.6
   * - Conflict queues
     - Inside one bank engine, the queue slots and their compare
     - 177.4
     - 118.4
   * - ``cmp_`` inputs
     - 555 and 500 ps outside; input buffer to the staging registers
     - 118.0
     - 78.1
   * - ``rep_`` and ``rel_ready`` inputs
     - 445 and 400 ps, 500 and 450 ps outside; a few buffers
     - 293.2
     - 220.8
   * - Outputs
     - 555 to 445 ps and 500 to 400 ps outside; the core reset gate and, in
       the grade, the delay cells of output hold
     - 182.3
     - 86.5

The ``cmp_`` inputs bind at 1,000 ps and keep 78 ps, and the bank's forward
keeps 86 ps. The forward runs from the macro's clock pin: the read and its
derate take 240 ps, then parity, the forward multiplexer and the free count's
update, 19 stages. The crossbars and the conflict queues keep 100 ps or more.
An input's path inside the block is the period less its outside delay, less
uncertainty and setup: 465 ps less setup for ``cmp_``, into the staging
registers through seven stages. Each output keeps its outside delay against
the 80 ps hold budget below, so the delay cells that hold repair puts in front
of an output's port buffer come out of that output's setup slack; the outputs
keep 86 ps or more. Sign-off's own extraction gives the grade +79.6 ps of
setup slack at SS, on a ``cmp_`` input (run 16).

SLVT cells
~~~~~~~~~~

Flops, clock gates, clock buffers and delay cells stay LVT. Setup repair may
take SLVT logic cells on a path that fails, and only there, so SLVT goes where
the table above is tight: the ``cmp_`` inputs, the crossbars' lane and room
compares and the forward's zero detect. The grade closes with 2.6% of its
cells SLVT (the README, Release 1.3), against the specification's 28%, so that
leakage stays near release 1.2's.

Output hold budgets
~~~~~~~~~~~~~~~~~~~

The grade's output hold budgets follow the rule of section Port hold, from the
grade's own mean register arrivals: the neighbour's arrival at the cap, less
the mean, plus DFFHQNx1's hold time of 23.0 ps at SS and 14.3 ps at FF, and at
least 50 ps. The grade's tree is a new one, whose mean arrival of ``clk`` at SS
is 13 ps earlier than release 1.2's, so its ``clk`` budget is larger.

.. list-table:: Output hold budget of the grade by clock and corner, in ps (run 16)
   :header-rows: 1
   :widths: 12 10 14 22 14 16 12

   * - Clock
     - Corner
     - Neighbour
     - Mean arrival, sign-off / port window
     - Hold time
     - Sum
     - Budget
   * - ``clk``
     - SS
     - 350
     - 296.2 / 296.2
     - 23.0
     - 76.8 / 76.8
     - 80
   * - ``clk``
     - FF
     - 205
     - 172.8 / 172.8
     - 14.3
     - 46.5 / 46.5
     - 50
   * - ``pclk``
     - SS
     - 350
     - 323.1 / 323.2
     - 23.0
     - 49.9 / 49.8
     - 65
   * - ``pclk``
     - FF
     - 205
     - 180.3 / 180.3
     - 14.3
     - 39.0 / 39.0
     - 50

The first column of means is the layout's own session with SS and FF loaded,
which writes the views' constraints; the second is the port window's, over the
flops. The ``clk`` budget keeps 3 ps above the sum, for the ps or so that
routing moves the mean. ``pclk`` keeps release 1.2's 65 ps. The first layout
of run 16 took three delay buffers at the ``clk`` pin and put the latest sink
over the 350 ps cap; with two (the layout guide, The 1 GHz grade) the ``clk``
mean at SS moved from 312.9 to 296.2 ps, and the budget from the 73 ps of run
15 to 80 ps.

Every output on ``clk`` has ``-min -80`` and every output on ``pclk``
``-min -65``, in the grade's constraints in ``grade/1ghz/``. Unlike release 1.2,
the grade's flow repairs output hold itself, with the rest of hold, from the
clock tree on.

Release 1.4
-----------

Release 1.4 is release 1.3's routed layout with ``clk`` at 1,111 ps, signed off
against the limits of release 1.2, so that the release offered at 900 MHz
carries the issue order of section Child bank engine. Nothing of the layout is
new. Its constraints, in ``grade/1ghz_at_900mhz/``, give the core ports release
1.2's budgets: completions 555 ps outside (50%), replication 445 ps (40%) and
release 500 ps (45%); APB and scan keep 4 ns, and crossings and the
asynchronous inputs are bounded by 1,111 ps. The output hold budgets are
release 1.3's, 80 ps on ``clk`` and 65 ps on ``pclk``, since they follow the
layout's clock tree (section Output hold budgets) and not the period. The IR
drop takes each macro at the specification's 3 mW.

The layout was closed at 1,000 ps, so every core path between registers has
111 ps more than in release 1.3, and each core port path 56 ps (``cmp_``),
66 ps (``rep_``) or 61 ps (``rel_``) more, since the outside budgets grow with
the period. The worst setup slack at SS by the layout tool's
extraction is 134.1 ps, on a ``cmp_`` input (``make at900-path-budget``, run
17); the bank's forward keeps 196.5 ps, the crossbars 211.6 ps or more and the
outputs 142.5 ps or more.

RTL freeze
----------

The RTL is frozen at ``CONFLICT_DEPTH`` 8, after the first routed sign-off
run (run 06) called for no RTL change and the bench reached 99.4% of the RTL's
lines and 99.3% of its branches. The outline is fixed from the area measured at
that point: 6,517 um2 of cells, 5,618 um2 of macros and 208 um2 of taps at 54%
utilization give a core of 118.692 by 192.780 um, 1.6 times as tall as wide,
which the layout settings now hold. A later RTL change needs a reason from a
report, a review or a failing test, and goes through the same review as the
plan.
