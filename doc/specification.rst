Suriname-TM specification
=========================

Suriname-TM is the FlexE client traffic manager of one 400G FlexE group in a
router's egress. It sits between the egress traffic manager to its west and
the FlexE shim to its east. Cells of 64 bytes arrive from the west under
per-client credits and are stored in per-client linked lists in four SRAM
banks. The shim sends a slot request whenever it can take a cell, and the
block answers every request, exactly 7 cycles later, with the head cell of the
client that the calendar assigns to that slot, or with an empty indication.
Calendars, quotas, counters and status are reached over a 32-bit AHB-Lite
port on the fabric clock.

The block is one flat level, ``suriname_tm``, in ASAP7, clocked at 1.2 GHz,
with 40 SRAM macros. One cell can enter and one can leave in every cycle,
which is 614 Gb/s in each direction, also when one client owns consecutive
slots.

Sizes and names
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Top module and sign-off level
     - ``suriname_tm``
   * - Sizing parameter
     - ``NUM_CLIENTS``, 80 as built, 16 to 80 accepted
   * - Synthesized size
     - 64,713 standard cells at 80 clients, against about 82,000 first
       estimated, so ``NUM_CLIENTS`` stays at 80
   * - Calendar
     - two tables (A and B) of 80 slots each, fixed size
   * - Cells
     - 1,024 of 64 bytes, in 4 banks of 256
   * - Core clock
     - ``clk``, 833 ps (1.2 GHz)
   * - Fabric clock
     - ``hclk``, 2.5 ns (400 MHz), asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Resets
     - ``rst_n`` (core domain, asynchronous at the pin) and ``hresetn``
       (fabric domain, synchronous to ``hclk``), both active low
   * - Corners
     - SS (0.63 V, 100 C) for setup, FF for hold, TT for power
   * - Reserved cells
     - 2 x ``NUM_CLIENTS`` (160 at 80 clients)
   * - Credit cap
     - 1024 - 2 x ``NUM_CLIENTS`` - 256 (608 at 80 clients)

Cell storage
------------

A cell address has 10 bits: the bank in bits 9:8 and the row in bits 7:0.
Every bank contains nine ``fakeram_256x64`` macros for the 576-bit code word
and one ``fakeram7_256x32`` macro for the cell's link word. Lanes 0 to 7 carry
64 data bits each (lane k is ``cell_data[64k+63:64k]``) and the ninth macro
carries the eight check bytes, check byte k in bits 8k+7:8k. All 40 macros
are single-port, so a bank serves either one read or one write in a cycle,
and a cell's link word is written in the same access as its data because the
macros have no write mask.

Each lane is protected by a (72,64) SEC-DED Hsiao code. The column of data
bit i, for i from 0 to 55, is the i-th 8-bit vector of weight 3 in increasing
numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on). The columns of data
bits 56 to 63 are the first eight vectors of weight 5 in increasing numeric
order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the
XOR of the data bits whose column has bit j set, and its own column is the
unit vector 1 << j. On a read the syndrome is the recomputed check XOR the
stored one. A syndrome equal to a data column flips that bit, one equal to a
unit vector marks a check-bit error, and both count as corrected. Any other
non-zero syndrome is uncorrectable, and the lane is delivered as read.

.. list-table:: Link word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 9:0
     - candidate A of the successor (bank 9:8, row 7:0)
   * - 19:10
     - candidate B of the successor, always in another bank than A
   * - 20
     - start of packet
   * - 21
     - end of packet
   * - 27:22
     - empty-byte count
   * - 30:28
     - reserved, written 0
   * - 31
     - link parity, odd over bits 31:0 (section Link parity); written 0 by
       the frozen RTL

Reserved pairs and select flags
-------------------------------

The dequeue read of a cycle goes to the bank that holds the head cell, so the
enqueue write of the same cycle must be free to choose another bank. Every
client therefore owns a reserved pair of free cells in two different banks,
candidates A and B. When the client's next cell is written, it goes into
candidate A unless the bank of A is read in that cycle, and then into
candidate B. The candidate that was not taken is kept, and a fresh cell is
allocated to make the new pair: the new candidate A is the kept cell and the
new candidate B is the fresh cell. The written cell's link word carries this
new pair, which is the pair reserved for its own successor.

The block keeps one select flag per cell, 1,024 in all. When a cell is linked
behind the tail of a queue, the tail's flag records which candidate was taken
(0 for A, 1 for B). The dequeue path follows a list through the link word and
the select flag: the successor of cell X is candidate A of X's link word if
``sel[X]`` is 0 and candidate B if it is 1.

A fresh cell is taken from the bank with the most free cells among the banks
other than the kept cell's bank (the lowest bank number on a tie), and within
that bank from the allocator's next free row. Because the kept cell is
reserved, its bank holds at most 255 free cells. Whenever 256 or more cells
are free, a fresh cell therefore exists outside the kept cell's bank.

After a core reset, client c owns candidate A at bank c mod 4, row c / 4, and
candidate B at bank (c + 2) mod 4, row 128 + c / 4 (integer division). Every
other cell is free. The 2 x ``NUM_CLIENTS`` reserved cells are never free.

Free-cell rule and credit cap
-----------------------------

The block keeps one total over all clients: the cells that are accepted and
not yet returned to the free map, plus the credits that the upstream holds.
A cell counts from the cycle in which it takes its credit, so the total does
not dip while the cell waits for its write. A credit is issued only while
this total, with the credit issued in the previous cycle, is below the credit
cap, 1024 - 2 x ``NUM_CLIENTS`` - 256 (608 at 80 clients). The total
therefore never exceeds the cap, at least 256 cells are always free, and a
fresh cell always exists. No cell is dropped for want of a buffer.

The quotas are held to the cap as well. A quota write is refused, and writes
nothing, when the new quota and, for every other client, the larger of its
quota and what it holds would add up to more than the cap. What a client
holds is the count that its owed test uses (section Credits): its held
credits with a credit on the credit port, its stored cells and its cell in
the write cycle of the enqueue. They are taken as they stand in the cycle in which the
register file checks the write (section Register interface and clock
crossing). The cap is below 1024 at every size (736 at 16 clients), so the
quota field has 10 bits, and a write with bit 10 set, a value of 1024 or
more, is always refused. A write that lowers a quota is never refused,
because the sum cannot grow.

The quotas, with what each client holds above its own quota, therefore never
add up to more than the cap. Every client can hold its whole quota at once,
and a client that owns slots within its quota keeps being paid whatever other
clients do. Credits held above a lowered quota count against the cap until
the upstream spends them, and stored cells until slot requests take them,
because issued credits cannot be taken back and every cell that carries a
valid credit must be kept. They starve no other client, since no raise is
accepted against them.

Quota is moved from one client to another by lowering the first quota and
then raising the second. While the first client still holds more than its
new quota, a raise that needs the places of that excess is refused, and
software repeats it once the first client's upstream has spent those credits
and its cells have left. A moved quota is therefore never paid out of places
that another client still holds. For example, with ``QUOTA`` of clients a and
b at 304 each at 80 clients, both paid in full and a's upstream idle, a change
to 152 for a is taken, and a raise of b to 456 is refused while a holds its
304 and taken once a holds 152 or less.

A move ends only when the first client's excess has drained, which needs its
upstream to spend the held credits and slot requests to take its stored
cells, so the first client keeps a calendar slot until then. The block cannot
take held credits back, and a move waits for as long as the upstream holds
them. The check is exact, so software can also raise in steps up to what
fits. A core reset during the retries also ends a raise with ERROR, and it
clears every quota and calendar entry, which software can read back before it
repeats the raise.

The occupancy registers show held credits beside stored cells, and the total
register shows the total that the cap tests, so software can see when
credits held above a lowered quota have drained.

An accepted cell is still dropped when some bank could not be the kept one,
because every free cell lies in that bank. The cell is counted in the
no-buffer counter, and its client is owed one credit, which is returned. The
test does not depend on the candidate choice, so it is settled before the
bank read of the cycle is known. With the credit cap in force this cannot
happen, because at least 256 cells are free and every bank holds reserved
cells, and the guard exists only to keep the lists intact if it ever did.
The drop, its count and its returned credit are therefore never seen at a
port, and no test of the ports can show a fault in the guard.

Credits
-------

For every client the block keeps the number of credits that the upstream
holds (held credits, up to 1,024). A client is owed credits while its stored
cells, its cell in the write cycle of the enqueue and its held credits add up
to less than its quota. Stored cells are the cells of its queue that no slot
request has claimed yet. Owed credits leave on the credit port, one in every
cycle in which a client is owed and the cap test passes. The owed clients are
served round-robin in increasing client number, starting after the client
granted last (at client 0 after a core reset). In steady state this returns
one credit for every cell that leaves. A raised quota is paid out in
credits, and a lowered one withholds credits until the client is back within
it. A quota write applies to credits issued from the third cycle after the
cycle in which the register file writes it.

The credit decision is pipelined. A credit granted in cycle t is on the
credit port in cycle t + 1 and joins the held credits and the total at the
end of that cycle. The owed test of cycle t uses owed flags registered at the
end of cycle t - 1, so a client granted in cycle t - 1 is granted again in
cycle t only if it was owed at least two credits. The cap test of cycle t
counts the credit on the credit port. A claim makes its client owed from the
second cycle after the claim.

A cell is accepted when its client number is below ``NUM_CLIENTS`` and its
client holds at least one credit. Accepting takes one held credit. A cell with
a client number at or above ``NUM_CLIENTS`` is dropped and counted as a bad
client, and a cell of a client that holds no credit is dropped and counted as
no credit. Neither returns a credit, and neither changes the held count.

``credit_init`` is high while the core domain is in reset and for one ``clk``
cycle after. The upstream must clear its credit counts while it is high. After
a core reset every quota is 0, so no credit is issued until software writes
the quotas.

Enqueue pipeline
----------------

Cycles are counted from the cycle in which the cell is on the west pins
(cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - 0
     - cell on the west pins, registered at the end of the cycle
   * - 1
     - client check, credit check and take, ECC encoding of the eight lanes
       with error injection, code word registered
   * - 2
     - write: candidate choice against the bank read in this cycle, fresh
       allocation, write of the code word and link word into the chosen bank,
       descriptor and select-flag update

Each client has a descriptor in flops: head (10 bits), tail (10 bits), stored
count (11 bits) and reserved pair (20 bits). In the write cycle the enqueue
subtracts from the stored count the claim that stage 3 of the dequeue makes
for the same client in the same cycle.

* If the result is 0, the queue is empty for the enqueue. The
  written cell becomes head and tail, and no select flag is written.
* Otherwise the written cell is linked behind the tail: the tail's select flag
  is written with the candidate taken, and the written cell becomes the tail.

In both cases the count grows by one, less the claim, and the pair is
replaced. When the enqueue makes a cell the head of an empty queue in the
same cycle as a dequeue head write-back (below) for the same client, the
enqueue's head write wins.

The tail is read only when a cell is linked behind it, so only while the
result above is over 0. A core reset sets every stored count to 0, so the
first cell of each client after it writes the tail before anything reads it.
The tail's reset value is therefore never seen at a port, and a fault in it
cannot be shown by any test of the ports.

A cell on the west pins in cycle n is written in cycle n + 2, and a slot
request on the east pins in cycle n + 1 or later can return it, because its
stage 3 falls in cycle n + 3 or later.

Dequeue pipeline
----------------

The response leaves a fixed 7 cycles after the request, counted from the cycle
in which the request is on the east pins (cycle 0) to the cycle in which the
response is on the east pins. A request on the pins in cycle 0 passes through
stage s in cycle s - 1.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - 1
     - 0
     - slot request on the east pins, registered at the end of the cycle
   * - 2
     - 1
     - calendar lookup, client registered
   * - 3
     - 2
     - claim: stored count read, head read with bypass from the stages in
       flight, head address registered
   * - 4
     - 3
     - read address and chip enable driven to the head's bank, or forwarded
       from the link macro; the select flag of the address read is registered
   * - 5
     - 4
     - macro access, data and link word captured in the bank registers,
       successor chosen, head write-back, cell returned to the free map
   * - 6
     - 5
     - bank gather towards the east edge
   * - 7
     - 6
     - syndrome and correction of the eight lanes, captured in the east port
       registers

A request whose calendar entry is at or above ``NUM_CLIENTS`` (the reset
value 0x7F means unassigned), or whose slot number is 80 or more, claims
nothing and is answered with ``resp_none``. Otherwise stage 3 claims a cell
when the client's stored count is above 0, and decrements the count. A
request that claims nothing is answered with ``resp_none``.

A claim also decides whether the queue still holds a cell after it, which is
the case when the count was 2 or more. Such a claim writes its successor back
as the new head in stage 5, unless the request then in stage 4 has claimed a
cell of the same client. That request has taken the successor already, and
either writes back its own successor one cycle later or has emptied the
queue. The head address that stage 3 registers comes from the first of these
that applies:

#. The request one stage ahead (in stage 4) has claimed a cell of the same
   client and writes back. Its successor is not known yet, so the request is
   marked forwarded and takes its address in stage 4 from the link word that
   the earlier request reads in stage 5.
#. The request one stage ahead has claimed a cell of the same client and does
   not write back. The queue was emptied, so any cell now stored was written
   into an empty queue, and the descriptor's head is used.
#. The request two stages ahead (in stage 5) has claimed a cell of the same
   client and writes back. Its successor, computed in this cycle, is
   registered directly.
#. Otherwise the descriptor's head.

In stage 4 the read address is either the registered head or, for a forwarded
request, the successor that the link macro returns in the same cycle. The
select flag of that address is read from the 1,024 flags and registered at
the end of stage 4, so that stage 5 sees it as a flop output. No bypass from
the enqueue's flag write is needed. A claim that writes back implies a stored
cell behind the claimed one, whose enqueue wrote the claimed cell's flag at
least one cycle before the claim.

Two paths start at the link macros and must close in one cycle. The
successor loop runs from the link macro's output through the two-way choice,
the bank decode and the distribution to the address and chip-enable pins of
all 40 macros, and the enqueue's bank write enables and link word end on the
same loop. The successor flag read runs from the link macro's output through
the 1,024-way flag read to its register.

A dequeued cell is returned to the free map at the end of stage 5, after its
read. The response carries the client number of the calendar entry, or 0x7F
for a slot number of 80 or more.

Throughput follows from the pipeline. One cell is written and one read in
every cycle, and one client can own consecutive slots with a queue of any
depth, including one cell deep while its cells keep arriving. One client on
every slot gets one cell per cycle with a quota of at least 7 and an upstream
that sends in the cycle after each credit, the credit loop being 7 cycles.
With a quota q below 7 it gets q/7 cells per cycle. Both hold while the
other clients leave it at least 8 places under the cap. The cap holds a place
for each of its cells for 8 cycles, from the grant of the credit until the
cell returns to the free map, so with r places left to it the rate is the
least of 1, q/7 and r/8. The quota check leaves every client at least its
quota in places, so a quota of 8 or more gives one cell per cycle whatever
the other clients hold.

Pipeline model
~~~~~~~~~~~~~~

The queue pipeline is checked in Murphi by ``make model-queue``, one rule
firing per ``clk`` cycle. The model holds every table of the pipeline: the
descriptors with head, tail, stored count and reserved pair, the select
flags, the free map of every bank, the link word of every written cell, the
held credits, the total, the owed flags and the credit on the credit port. It
has the stalls and bypasses of this specification and no others. Each cycle
a cell of any client can enter cycle 1 of the enqueue and a slot request of
any client can enter stage 3 of the dequeue. Each accepted cell carries its
client and a sequence number of that client in place of its data. When both
clients are owed a credit, the grant can go to either, which covers the
round robin.

The model has 2 clients, 4 banks of 3 rows and a credit cap of
12 - 4 - 3 = 5 cells. Client 0 has a quota of 3, the least at which a claim
that takes its address from the link macro can itself write back, so that
every head source above and the write-back suppression occur one after the
other. Client 1 has a quota of 1. Its cells put reads into the other banks,
stand between two claims of client 0 and compete for fresh cells. Claimed
cells count against the cap until they are freed, so the cap binds. With a
quota of 2 for client 1 an earlier form of the model with the same tables
had explored 15 million states, with 1.6 million still queued, after three
minutes, so that size was cut.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - every cell is free, reserved, stored in one queue or in flight in the
       dequeue, and exactly one of these
     - holds
   * - every claim reads the cell at the head of its client's queue, and the
       cells of a client leave in the order in which they were accepted, none
       lost and none twice
     - holds
   * - no bank is read and written in one cycle
     - holds
   * - a select flag used in stage 5 was written before its read in stage 4,
       and a flag is written once per stored cell
     - holds
   * - whenever a cell is written, every bank could be the kept one, and at
       least one bank of cells is free
     - holds
   * - stored cells, the cell in its write cycle and held credits, with the
       credit on the credit port, never exceed the quota
     - holds
   * - the total with the credit on the credit port never exceeds the cap
     - holds
   * - from every state, slot requests alone drain every queue (liveness)
     - holds, at a quota of 2 for client 0
   * - size at 4 threads
     - 14,232,200 states in 196 s, and 672,585 states in 19 s for the
       liveness run

The liveness pass of the verifier did not finish at the full model size
within the five minutes, so it runs on a copy with a quota of 2 for client 0.
The model leaves out the pin registers and the calendar lookup, which delay
cells and requests by the same two cycles, requests that claim nothing and
cells of a bad client, which change no state, the data bits and the ECC,
quota writes and resets.

One counterexample changed this specification. The owed test counted stored
cells and held credits only, so a cell that had taken its credit in cycle 1
of the enqueue was in neither while it waited for its write, and its client
was paid one credit over its quota. The owed test and the total now count
that cell. The check also confirmed that stage 4 needs no bypass of the
enqueue's flag write. A copy of the model without the write-back
suppression, one in which the write-back wins over the enqueue's head write,
and one whose empty test ignores the claim of the same cycle each fail
within 13 cycles. These traces and the counterexample are kept as test
cases.

Register interface and clock crossing
-------------------------------------

The AHB-Lite slave runs on ``hclk``. Calendars, quotas, counters and status
live in the core domain. The slave itself refuses every transfer that the
interface description lists as ERROR, except a refused quota write, and
carries every other transfer to the register file through the bridge, one at
a time. ``hreadyout`` is low until the acknowledge returns. The register file
refuses a quota write by the rule of section Free-cell rule and credit cap,
and the acknowledge brings the refusal back, so that the slave ends the
transfer with ERROR. Only word transfers are accepted. The register map and
the response of every kind of transfer are given in the interface
description.

A carried transfer crosses in four steps.

#. The ``hclk`` half loads the address, the write flag and the write data
   into the held registers ``addr_hold``, ``write_hold`` and ``wdata_hold``
   and inverts the request toggle ``req_toggle``. It does so only while the
   request toggle equals the last acknowledge seen, which is when the ``clk``
   half is not reading the held registers.
#. The request toggle passes the two-flop synchronizer ``u_req_sync`` into
   ``clk``. When its output differs from the last request seen, the ``clk``
   half copies the held registers into ``reg_addr``, ``reg_write`` and
   ``reg_wdata`` and gives the register file a one-cycle ``reg_valid``.
#. The register file answers two ``clk`` cycles later, with an error flag
   that is set only for a refused quota write. The ``clk`` half loads the
   read data and the flag into ``rdata_hold`` and ``error_hold`` and sets the
   acknowledge toggle ``ack_toggle`` to the request level that it served.
#. The acknowledge toggle passes ``u_ack_sync`` into ``hclk``. When its
   output differs from the last acknowledge seen, the ``hclk`` half copies
   ``rdata_hold`` and ``error_hold`` and tells the slave, which in the next
   cycle ends the transfer with OKAY, or starts the two-cycle ERROR response
   when the flag is set.

Each held register changes only while the other side does not sample it, so
the paths from it need a bound of one ``clk`` period and no synchronizer. The
register file issues its write strobes toward the core one cycle after
``reg_valid``, and every register write takes effect at the end of that
cycle, except a quota write. The register file checks a quota write against
the cap in that cycle and issues its strobe one cycle later, in the cycle of
its acknowledge, so a quota write takes effect at the end of that cycle. With
``clk`` at 1.2 GHz and ``hclk`` at 400 MHz the acknowledge returns within two
``hclk`` cycles of the request, so a carried transfer has 6 wait states, or 7
when a synchronizer's first stage misses the toggle by a cycle.

Handshake model
~~~~~~~~~~~~~~~

The handshake is checked in Murphi by ``make model-bridge``. The model
exchanges the toggle changes as messages. Each synchronizer delivers them in
order after any delay, and may miss a level that lasts less than a cycle. The
master issues reads, writes and refused writes, one at a time, and each write
carries its own value. One register stands for the whole map, and the core
can change it at any time (a counter event). ``rst_n`` can fall at any point.
The core and ``hclk`` copies of the core reset then assert together, each
half takes the reset at its next edge, and the two copies release in either
order. ``hresetn`` can assert at any point, also while an access is in the
bridge. A message that the receiving state does not expect is an error.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Result
   * - every write that gets OKAY has taken effect exactly once
     - holds
   * - no write takes effect twice, or after its response
     - holds
   * - a refused write never reaches the register file
     - holds
   * - a read that gets OKAY returns a value that the register held between
       its request and its acknowledge
     - holds
   * - both toggles and their synchronizers are in step once the bridge is
       idle after any reset
     - holds
   * - the transfer on the bus always completes once resets stop (liveness),
       and no state is stuck
     - holds
   * - size at 4 threads
     - 1,854,984 states, about 20 s

The model leaves out the address decode (a refused write stands for every
ERROR case that the slave gives by itself), the register file's quota check,
whose refusal returns with the acknowledge, the two-cycle ERROR response, the
data widths and the register file's cycle timing, which it takes as one step.
A fabric reset is one step, because the fabric issues no transfer while
``hresetn`` is low.

Two counterexamples changed this specification. A ``rst_n`` pulse shorter
than an ``hclk`` cycle let the ``clk`` copy release while the ``hclk`` half
still held a request, and the core carried out an access that no transfer
had made. This led to the minimum pulse width below. A write that had reached
the register file could end with ERROR when the core reset began, because the
``hclk`` half takes the reset first. The core reset then returns the register
to its reset value, so the rule below states that such a write leaves no
effect after the reset, rather than no effect at all.

Resets
------

Only the flops of the reset synchronizers are asynchronous. Every other flop
takes its reset synchronously from a synchronized reset, so that every other
flop can be a scan flop.

A core reset (``rst_n`` low) returns the whole core domain to its reset
state, configuration and credit counts included. ``rst_n`` is synchronized
into ``clk`` and, separately, into ``hclk``. In ``clk`` its release is
sampled once, by the two-flop synchronizer ``u_core_reset_sync``. Its second
stage drives the core copy, the tree that resets every ``clk`` register. The
west and east copies (``u_west_reset_sync`` and ``u_east_reset_sync``, one
flop each) drive ``credit_init`` and ``resp_init`` through the scan bypass
and are placed at their edges, off the core tree, so that these outputs do
not wait for the tree. They are registered from the synchronizer's second
stage, because a synchronizer's first stage must feed exactly one flop of its
own clock. All three assert asynchronously with ``rst_n``. The core copy
releases at the second ``clk`` edge at which the first stage samples
``rst_n`` high, which is the second or third ``clk`` edge after ``rst_n``
rises. The west and east copies release at the next ``clk`` edge, the third
or fourth after ``rst_n`` rises. The ``hclk`` copy has a two-flop
synchronizer of its own in ``hclk`` and releases two or three ``hclk`` edges
after ``rst_n`` rises, independently of the ``clk`` copies.

``rst_n`` must be held low for at least two ``hclk`` cycles (5 ns) with both
clocks running, so that both halves of the bridge have been reset before
either half is released. While the core copy is asserted, the west and east
ports take nothing. ``credit_init`` and ``resp_init`` are high until the west
and east copies release. ``credit_valid`` and ``resp_valid`` are registers
reset through the core reset tree, and the paths from ``rst_n`` are bounded to
one ``clk`` period, so both are 0 from the second ``clk`` edge after ``rst_n``
falls until ``credit_init`` and ``resp_init`` fall. Either can be high for the
rest of the cycle in which ``rst_n`` falls, and for one more cycle when
``rst_n`` falls within the tree's delay before an edge. A credit or response
in those cycles belongs to the reset and is discarded by the neighbour. Slot
requests that were in flight are not answered, and the shim must cancel its
outstanding requests while ``resp_init`` is high and send none until it falls.
A cell or slot request on the pins in the first cycle in which ``credit_init``
and ``resp_init`` are low is taken, because the core copy releases the pin
registers one edge earlier.

The ``hclk`` copy holds the ``hclk`` half of the bridge in reset, so that
both toggles restart at 0 together, and every AHB transfer ends with an ERROR
response while it is asserted. A transfer that is in the bridge when the
``hclk`` copy asserts also ends with ERROR. If it is a write that had already
reached the register file, the core reset returns that register to its reset
value, so the write leaves no effect after the reset. At the nominal clocks
the core copy releases first. If the ``hclk`` copy releases first, a
transfer is carried and waits with wait states until the ``clk`` half leaves
reset.

A fabric reset (``hresetn`` low) returns only the AHB slave to idle. The fabric
asserts and releases ``hresetn`` synchronously to ``hclk``, so it is timed as
an ordinary input and the slave takes it as a synchronous reset, idle from the
first ``hclk`` edge at which ``hresetn`` is low. The bridge is reset by the
core reset alone, so a register access that had reached the bridge completes
in the core domain, and a write takes full effect or none. Its response is
not given, and the read data of a read are discarded. The slave starts no new
transfer until the acknowledge of that access has returned, and inserts wait
states meanwhile. The configuration, the traffic and the credits are left
alone. The slave takes a transfer whose address phase falls in the first
cycle after ``hresetn`` rises.

Error counters and injection
----------------------------

Every cell read counts once per bank: as corrected when at least one lane was
corrected and none was uncorrectable, and as uncorrectable when any lane was
uncorrectable. An uncorrectable cell is delivered with ``resp_error`` set and
also sets its bank's sticky status flag. The injection register arms an error
for the next cell on the west pins: data bit 0 of the selected lane, and also
data bit 1 for a double error, is inverted in the stored code word. The
register disarms itself when a cell takes the error, whether or not that cell
is later dropped. Only the armed bit clears, and the double-error bit and the
lane keep their values.

Link parity
-----------

Bit 31 of every link word is a parity bit over the rest of the word, so that
a flip of an odd number of bits between the write of a word and its capture in
the link read register becomes visible to software. An even number of flips, a
write that does not reach the macro and a read of the wrong row return a word
with valid parity and are not detected. The parity is the late change of the
design and is built as an ECO of the routed layout of the frozen design (the
base level), with its outline, pins, macro placement and timing targets. The
frozen RTL writes bit 31 as 0, and its ``STATUS`` bits 7:4 read 0.

The parity covers bits 30:0: both candidates, start and end of packet, the
empty-byte count and the reserved bits. Start and end of packet are covered
because they leave the block on ``resp_sop`` and ``resp_eop``, where a
flipped bit joins or splits packets just as a flipped empty-byte count changes
a packet's length. The reserved bits are written 0 and used by nothing, but a
flip there shows a failing row as well as any other, and with them the check
covers the whole word, an even number of bits. The parity is odd: bit 31 is
written so that the 32-bit word holds an odd number of ones. A word of all
zeros and a word of all ones, which a macro with stuck read data returns, are
then both errors. In normal operation every row that is read has been written
since the last core reset, so the sense makes no difference there.

Writing
~~~~~~~

The link word is built in the write cycle of the enqueue (cycle 2) from the
client's reserved pair, which the 80-way descriptor read delivers, and from
the fresh cell of the free map. The link macros' write data are among the
latest signals of that cycle, so no parity tree may follow the descriptor
read. Bit 31 is assembled instead from three terms, none of which is a tree
behind the read:

* The parities of candidates A and B of the client. Two flops per client
  beside the descriptor's pair hold them (the pair parity). The descriptor
  read of cycle 2 delivers them beside the pair, through the same 80-way
  selection by the client of cycle 2, so they arrive with the candidates'
  bank numbers. The pair parity of a client that was written by the cell
  ahead is read after that write, like the pair itself.
* The parity of each bank's fresh cell, formed in the free map from the ready
  rows and the bank numbers, for every bank that can be the kept one.
* The parity of start, end and empty-byte count, from the registers of
  cycle 2.

A cell written into candidate A carries candidate B and the fresh cell outside
B's bank in its link word, so bit 31 is the complement of the XOR of B's
parity, that fresh cell's parity and the parity of the packet fields. The
complement of the last two is formed for each of the four banks that B can be
in, before the banks are known, and chosen by B's bank like the fresh cell's
bits of the word; B's parity then follows in one XOR. Likewise for a cell
written into B. Bit 31 thus passes the same bank selections as the fresh
cell's bits of the word and adds one XOR level to them. When the pair is
replaced, the kept candidate's parity and the fresh cell's parity are written
into the client's pair parity, chosen by the same candidate choice as the
pair. A core reset loads the parities of the reset pairs.

Checking
~~~~~~~~

Every read of a link macro is checked, which is every stage 5 in which a bank
reads for a claim. That includes reads whose pointers are not followed: the
link word of the last cell of a queue, and the candidate that the select flag
does not choose. Every word is written whole, with its parity, in the same
access as its cell, so a word that is read back as it was written carries a
valid parity. Checking every read makes the flag depend on the stored words
alone and not on queue depths or on the order of requests, and keeps the
check inside the bank, enabled by nothing but the bank's own read flag.

The link macro's read data go on unchanged to the successor choice and to the
bank's link read register, which captures the whole word at the end of the
access cycle. In stage 6 a 32-input XOR over that register, enabled by a
register of the bank's read flag, finds an error when the word holds an even
number of ones, and the result is registered in the bank. The flag of the
bank is set at the end of stage 7, together with the capture of the response
in the east port registers and one cycle before the uncorrectable flag of the
same cell. Only one bank reads in a cycle, so at most one flag is set per
cycle.

Flags and resets
~~~~~~~~~~~~~~~~

The flag of bank b is bit 4 + b of ``STATUS``. It is sticky and is cleared by
a write with bit 4 + b at 1, like the uncorrectable flags in bits 3:0, and a
write clears only the bits that it sets to 1. A flag that is set in the cycle
in which a write clears it stays set. No counter counts link parity errors.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect on the link parity
   * - core reset (``rst_n``)
     - The four flags, the check registers and the pair parities return to
       their reset state, and a read in flight is not checked. The link
       macros keep their contents. In normal operation no row is read before
       it is written again.
   * - fabric reset (``hresetn``)
     - None. A write of ``STATUS`` that has reached the bridge takes effect
       like any other register write.
   * - ``credit_init`` and ``resp_init``
     - None of their own, since they are outputs of the core reset.

Effect of an error
~~~~~~~~~~~~~~~~~~

The block takes no action on a link parity error. The successor is followed,
and start and end of packet and the empty-byte count are delivered as read.
``resp_error`` reports the data lanes alone. The check result comes two cycles
after the successor has been used, and one parity bit cannot locate the
flipped bit, so the block can neither correct the word nor hold the cell back.

A flip of a field that is not followed leaves the traffic as it would be
without the error, apart from a flipped start, end or empty-byte count in the
response to that cell. After a flip of the candidate that is followed, the
dequeue can read and free rows that hold no cell of that queue, rows not
written since the last core reset among them, so the state of queues, free
map and credits is not specified until the next core reset. Software is
expected to apply a core reset once it finds a flag set. What is seen at the
ports and registers in each case is given in the Suriname-TM interface,
section Link parity flags.

Timing and size
~~~~~~~~~~~~~~~

The change loads the successor loop in two places. Each of the loop's read
data pins (bits 19:0 of the link macros) gains one register input. The base
level's netlist keeps only bits 27:20 of each link read register, the only
bits used before the change, so the ECO brings back the other 24 bits of every
bank and places each at its macro pin. The macro's output delay in the kit's
view is 218 ps at any load and its transition grows by 0.44 ps per fF, so one
register input with a short stub (about 2 fF) is estimated to change the loop
by well under 1 ps. The parity tree hangs on the outputs of these registers.

The candidate choice, which comes out of the loop when stage 4 takes its
address from a link macro, also selects the kept and fresh parities. They go
into the 160 pair parity registers. Both selects are driven through one
buffer of their own, so that the choice gains a single input.

The base level is signed off. Its sign-off figures, which the rules below
compare against, are recorded with the run that made them in the README,
section Targets and results. The change is accepted on timing when the ECO
level meets these rules at SS:

* The worst slack of the successor loop is not below that of the base level.
* No end that meets timing at the base level fails.
* Every other path in the table below keeps a slack of 0 or more.

The slacks are taken on the routed ECO level with its extracted parasitics,
OCV and uncertainty, and the ECO level's run record names the run.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Path at SS
     - With the link parity
     - Slack
   * - successor loop
     - one register input more on each read data pin, and the buffer of the
       parity selects on the candidate choice
     - to be taken on the routed ECO level
   * - enqueue into the link macros' write data
     - bit 31 takes the bank selections of the fresh cell's bits, with
       earlier data inputs, and one XOR with the candidate's parity from the
       descriptor read
     - to be taken on the routed ECO level
   * - link read data into the link read register
     - unchanged, and the check follows in the next cycle
     - to be taken on the routed ECO level
   * - descriptor pair registers
     - the pair parity takes the same candidate choice, through the buffer
       of the parity selects
     - to be taken on the routed ECO level
   * - descriptor read of cycle 2
     - two 80-way reads of one bit beside the pair's 20, by the same client
     - to be taken on the routed ECO level
   * - uncorrectable and link flags into ``STATUS``
     - the link flag starts at a register beside the link macros, nearer to
       ``STATUS`` than the east strip
     - to be taken on the routed ECO level

The change adds 2 x ``NUM_CLIENTS`` + 13 flops to the RTL (173 at 80
clients) and, with the 96 restored bits of the link read registers, 269 flops
to the base level's netlist. Nearly all of it lies in the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Flops
     - Logic
   * - descriptors
     - 2 per client (160)
     - read of both pair parity bits by the client of cycle 2, beside the
       pair
   * - enqueue
     - none
     - the early term of bit 31 for each bank of B and of A, its choice by
       bank and one XOR with the candidate's parity, kept and fresh parity
       selects behind their own buffer
   * - free map
     - none
     - parity of each bank's fresh cell
   * - each bank
     - 2, and 24 restored bits of the link read register
     - 32-input XOR
   * - register file
     - 5
     - flag bits 7:4 and bit 7 of the held write data

The four early terms of bit 31 are kept as nets in the RTL, so that synthesis
builds them ahead of the choice by bank and leaves one XOR behind it.

A synthesis of the patched RTL with the project's synthesis script and
settings (run r27) gives 65,075 cells and 15,636 flops, against 64,713 cells
and 15,367 flops for the frozen RTL in the same conditions: 362 cells more,
269 of them flops. In that netlist, timed at SS with ideal clocks and no
wires, bit 31 reaches the link macros at 614 to 648 ps, against 637 to 647 ps
for the latest of the other write data bits of the same bank. The earlier
form of the change, which read the pair parity in cycle 1 and registered it
with a bypass for a cell of the same client, gave 65,263 cells and 15,638
flops, and its layout is described in the Suriname-TM design review, row E8.

Clocking and test
-----------------

``clk`` clocks the core and the 40 macros. The macros' clock pins are
balanced with the register tree, or lead it by at most 70 ps at SS, and every
register-to-macro setup budget carries that lead. Hold at the macros' inputs
(50 ps) is met by delay cells in the channels, budgeted at two per input. The
fabric clock serves only the AHB slave and the bridge's ``hclk`` half, near
the north pins.

Every flop is a scan flop except those of the reset synchronizers. There are
16 chains stitched by placement, chain 15 holding the ``hclk`` flops. Clock
gates are ICG cells whose test enable is ``scan_en``. With ``scan_mode`` high
the reset synchronizers pass ``rst_n`` straight through, so that the resets
are controllable during test. In ``func`` mode ``scan_en`` and ``scan_mode``
are 0, and in ``shift`` mode both are 1.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path at SS
     - Budget
   * - successor loop
     - link access 240 ps with the 10% derate, selection and distribution
       330 ps, setup 55 ps, margin 180 ps before OCV
   * - successor flag read
     - link access 240 ps, 1,024-way read 400 ps, setup 20 ps, margin
       150 ps before OCV
   * - stage-3 head read
     - clock-to-output 80 ps, fan-out 100 ps, 80-way read 315 ps, bypass
       45 ps, margin about 250 ps
   * - placed timing before routing
     - worst setup slack within 5% of the period (-42 ps), with scan flops,
       clock gates, OCV and uncertainty
   * - port budgets
     - 375 ps input delay on the west cells, 335 ps on the east slot request,
       335 ps output delay on the east response, 415 ps on the west credits,
       1.0 ns each way on AHB, 2.0 ns on scan in ``shift``

The port budgets count from the mean clock arrival at the port registers.
Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.
Setup uncertainty is 25 ps on ``clk`` and 75 ps on ``hclk``, and hold
uncertainty 8 ps on both. Derates are 5% early and late on cells and nets and
10% on the two fakeram macros, which have only a typical view, so every
figure that rests on them is an estimate.

Floorplan
---------

The die is twice as wide as it is tall, and its area is set at the floorplan
by a starting utilization of 63%, taken as the synthesized standard-cell area
plus the macro area over the core area. The macros take 26,685 um2
(36 x 16.72 x 42 um and 4 x 8.36 x 42 um). Synthesis at 80 clients gives
64,713 cells of 9,465 um2, well below the 11,000 to 15,000 um2 first
estimated, so the core is (9,465 + 26,685) / 0.63 = 57,380 um2. Snapped to the rows
and sites, the core is 336.312 x 170.640 um (57,388 um2) and the die
343.440 x 171.720 um (58,975 um2). The west and east margins of 3.56 um are
set so that the 42 um link macros stand over a rail at both ends in a spine
of 44.41 um. Three 42 um macros fit in that height and four do not, so the data
macros stand in columns of three, stacked 0.096 um apart so that the wide M4
supply metal of two macros keeps its spacing.

The outline is frozen with the RTL at commit 2d5358a, and with it the core
and the macro field. A later netlist keeps them and must fill the core within
a point of 63%, so that no macro or pin moves. The present netlist fills it
to 63.06% (9,503 um2 of cells, run r29). The limits take the outline as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die width
     - 343.44 um
   * - die height
     - 171.72 um
   * - ``die_area_um2``
     - 58,975.52
   * - core
     - 336.312 x 170.640 um

* The 36 data macros form twelve columns of three along the south edge, bank
  b in columns 3b to 3b + 2, bank 0 furthest west. Columns stand in
  face-to-face pairs (mirrored on the west, unmirrored on the east), so that
  the pins of six macros face one channel of about 12 um, which holds those
  macros' write and read registers and their hold delay cells.
* A control spine of about 45 um runs along the north edge over the full
  width. It holds the descriptors, select flags, free maps, calendar,
  credits, enqueue and dequeue control, the register file and the bridge. The
  four link macros stand in the middle of the spine in two face-to-face pairs
  around the dequeue control and the select flags, which keeps both paths out
  of the link macros short.
* A west strip of about 35 um holds the cell input registers and ECC
  encoders, and an east strip of the same width the gather, the ECC decoders
  and the response registers.
* The write bus (576 bits) runs east from the west strip over the macro
  columns on M6 and drops into every channel. The read data leaves each
  channel's registers and is gathered east, bank by bank, on M6. Banks 0
  and 1 are merged first, west of the middle, by a net kept through
  synthesis, so that one wire a bit crosses the middle of the field. A
  grouping that merged them last would take both across, more than the
  field's M6 carries.
* West pins follow the lane order of ``cell_data`` and east pins the lane
  order of ``resp_data``, so that no bus crosses itself. AHB, clocks, resets
  and scan are on the north edge.
* Signals route on M1 to M7, and M8 and M9 carry only the supplies. Rails
  are on M1 and M2. M9 straps 2.0 um wide, the widest that M9 allows, run
  north to south over the whole core, one of each supply every 7.2 um. A
  stacked via joins every rail to every M9 strap of its supply, and every
  second M4 supply stripe of a macro to each M9 strap that crosses it, with
  four cut columns. M3 to M7 carry no straps.
* The horizontal half of the mesh is a set of M8 lines 0.2 um wide, one
  level with each rail across the whole core, each over a rail of its own
  supply. A wide M8 strap over the rows would cover rails of the other
  supply and cut their stacks to M9, which would leave those rails
  unconnected. The lines are narrower than the gap between two rails, so
  each merges with the stacks of its own rail only and ties the M9 straps
  together row by row. Over the macros a line stops short of every stack of
  the other supply.
* Each supply is fed by the chip's bumps on a 50 um pitch, the two grids
  offset by half a pitch, at the M9 straps under each bump. A bump is taken
  as a 16 um pad that meets each strap under it along its whole height, so
  sign-off feeds the strap at a point every 2 um there. The macros keep stacks on every second M4 stripe only,
  because a stack on every stripe took a sixth of the M6 tracks that the
  buses need over the field.

Power and IR drop
-----------------

The static IR drop limit is 3% of the supply on each rail. This
specification takes 1.5 mW for each 256x64 macro and 0.8 mW for each 256x32
macro, 57.2 mW in all. The sign-off power analysis counts the kit's Liberty
power of the macros instead, about 3.4 mW each with the clock running at
1.2 GHz, which is higher, so the drop that it reports is conservative. The
IR note of each sign-off run gives both figures.
