Suriname-TM interface
=====================

This description covers everything that is seen at the ports and registers of
``suriname_tm``. Cycles are ``clk`` cycles unless ``hclk`` is named. All
ports are synchronous to the clock given in the tables. Every input is
registered at the pin and every output comes from a register, except
``credit_init`` and ``resp_init``, which come from the west and east copies
of the core reset, flops placed at those edges, and the scan outputs.

Ports
-----

West edge, on ``clk``
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``cell_valid``
     - 1
     - in
     - a cell is on ``cell_*`` in this cycle
   * - ``cell_data``
     - 512
     - in
     - cell payload, byte 0 in bits 7:0; lane k is bits 64k+63:64k
   * - ``cell_client``
     - 7
     - in
     - client number, below ``NUM_CLIENTS`` to be accepted
   * - ``cell_sop``
     - 1
     - in
     - first cell of a packet
   * - ``cell_eop``
     - 1
     - in
     - last cell of a packet
   * - ``cell_empty``
     - 6
     - in
     - number of unused bytes at the end of the cell, carried unchanged
   * - ``credit_valid``
     - 1
     - out
     - one credit is returned to client ``credit_client`` in this cycle
   * - ``credit_client``
     - 7
     - out
     - client of the returned credit, 0 when ``credit_valid`` is low
   * - ``credit_init``
     - 1
     - out
     - high while the core domain is in reset and for one ``clk`` cycle
       after; the upstream clears its credit counts

Inputs have an input delay of 375 ps and outputs an output delay of 415 ps,
counted from the mean clock arrival at the port registers. ``cell_sop``,
``cell_eop`` and ``cell_empty`` are stored and returned, and the block gives
them no meaning of its own.

``credit_valid`` is 0 from the second ``clk`` edge after ``rst_n`` falls
until ``credit_init`` falls. It is a register reset through the core reset
tree, so it can still be high for the rest of the cycle in which ``rst_n``
falls, and for one more cycle when ``rst_n`` falls within the tree's delay
before an edge. Such a credit belongs to the reset, and the upstream discards
it, since it clears its credit counts while ``credit_init`` is high.

East edge, on ``clk``
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``slot_valid``
     - 1
     - in
     - a slot request is on ``slot_*`` in this cycle
   * - ``slot_id``
     - 7
     - in
     - calendar slot, 0 to 79
   * - ``slot_calendar``
     - 1
     - in
     - calendar A (0) or B (1)
   * - ``resp_valid``
     - 1
     - out
     - the response to the request that was on the pins 7 cycles earlier
   * - ``resp_none``
     - 1
     - out
     - no cell: the slot is unassigned or out of range, or the queue is empty
   * - ``resp_error``
     - 1
     - out
     - at least one lane of the cell held an uncorrectable error
   * - ``resp_client``
     - 7
     - out
     - calendar entry of the slot, or 0x7F for a slot number of 80 or more
   * - ``resp_sop``, ``resp_eop``
     - 1, 1
     - out
     - as stored with the cell
   * - ``resp_empty``
     - 6
     - out
     - as stored with the cell
   * - ``resp_data``
     - 512
     - out
     - the corrected cell, in the lane order of ``cell_data``
   * - ``resp_init``
     - 1
     - out
     - high while the core domain is in reset and for one ``clk`` cycle
       after; the shim cancels its outstanding requests and sends none until
       it falls

Inputs have an input delay of 335 ps and outputs an output delay of 335 ps.
Every request with ``slot_valid`` high is answered exactly 7 cycles later with
``resp_valid`` high, unless a core reset comes between. When ``resp_none`` is
high, ``resp_data``, ``resp_sop``, ``resp_eop``, ``resp_empty`` and
``resp_error`` are 0. When ``resp_init`` and ``resp_valid`` are both low,
every other ``resp_*`` output is 0.

While ``resp_init`` is high the port carries no response. ``resp_valid`` is 0
from the second ``clk`` edge after ``rst_n`` falls until ``resp_init`` falls,
and the other ``resp_*`` outputs are not specified. Note that ``resp_init``
rises as soon as ``rst_n`` falls, without waiting for a ``clk`` edge, while
``resp_valid`` is a register reset through the core reset tree. It can still
be high for the rest of the cycle in which ``rst_n`` falls, and for one more
cycle when ``rst_n`` falls within the tree's delay before an edge. Such a
response belongs to the reset, and the shim discards it.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``
     - 1, 32, 2, 1, 3, 32
     - in
     - AHB-Lite slave inputs on ``hclk``
   * - ``hburst``, ``hprot``, ``hmastlock``
     - 3, 4, 1
     - in
     - AHB-Lite inputs that the slave does not use
   * - ``hready``
     - 1
     - in
     - the previous transfer on the bus has ended
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - 32, 1, 1
     - out
     - AHB-Lite slave outputs on ``hclk``
   * - ``clk``, ``hclk``
     - 1, 1
     - in
     - core clock (1.2 GHz) and fabric clock (400 MHz)
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, asynchronous, held low for at least two
       ``hclk`` cycles with both clocks running
   * - ``hresetn``
     - 1
     - in
     - fabric reset, active low, asserted and released synchronously to
       ``hclk``
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains 0 to 15, chain 15 on ``hclk``

AHB inputs and outputs have a delay of 1.0 ns each way on ``hclk``, and the
scan ports 2.0 ns in ``shift`` mode.

Register map
------------

Registers are 32 bits wide at word addresses. The slave decodes
``haddr[11:0]`` and ignores ``haddr[31:12]``, which the fabric decodes into
``hsel``. Bits not listed read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 18 20 10 12 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 + 4s
     - ``CAL_A[s]``, s < 80
     - RW
     - 0x7F
     - 6:0 client of slot s in calendar A
   * - 0x200 + 4s
     - ``CAL_B[s]``, s < 80
     - RW
     - 0x7F
     - 6:0 client of slot s in calendar B
   * - 0x400 + 4c
     - ``QUOTA[c]``, c < ``NUM_CLIENTS``
     - RW
     - 0
     - 9:0 quota of client c in cells; bit 10 reads 0, and a write with
       bit 10 set is refused
   * - 0x600 + 4c
     - ``OCCUPANCY[c]``, c < ``NUM_CLIENTS``
     - RO
     - 0
     - 10:0 stored cells, 26:16 held credits
   * - 0x800
     - ``DROP_BAD_CLIENT``
     - WC
     - 0
     - 15:0 cells dropped for a client number at or above ``NUM_CLIENTS``
   * - 0x804
     - ``DROP_NO_CREDIT``
     - WC
     - 0
     - 15:0 cells dropped because their client held no credit
   * - 0x808
     - ``DROP_NO_BUFFER``
     - WC
     - 0
     - 15:0 accepted cells dropped for want of a fresh cell
   * - 0x80C
     - ``BAD_SLOT``
     - WC
     - 0
     - 15:0 slot requests with a slot number of 80 or more
   * - 0x810 + 4b
     - ``ECC_CORRECTED[b]``, b < 4
     - WC
     - 0
     - 15:0 cells of bank b read with a corrected error
   * - 0x820 + 4b
     - ``ECC_UNCORRECTABLE[b]``, b < 4
     - WC
     - 0
     - 15:0 cells of bank b read with an uncorrectable error
   * - 0x840
     - ``STATUS``
     - W1C
     - 0
     - 3:0 sticky uncorrectable flag of banks 3 to 0; 7:4 sticky link
       parity flag of banks 3 to 0, bank b in bit 4 + b (read 0 without the
       late change)
   * - 0x844
     - ``ECC_INJECT``
     - RW
     - 0
     - 0 armed, 1 double error, 6:4 lane
   * - 0x848
     - ``INFO``
     - RO
     - see fields
     - 7:0 ``NUM_CLIENTS``, 25:16 credit cap (1024 - 2 x ``NUM_CLIENTS`` - 256)
   * - 0x84C
     - ``TOTAL``
     - RO
     - 0
     - 10:0 the total that the credit cap tests: cells accepted and not
       yet returned to the free map, plus held credits

WC counters are read normally, 16 bits wide, saturate at 0xFFFF, and are
cleared by a write of any value.
The held credits in ``OCCUPANCY`` and ``TOTAL`` count the credits that have
been issued and not yet used by a cell. Stored cells are those that no slot
request has claimed yet. ``TOTAL`` exceeds the sum of the ``OCCUPANCY``
fields over all clients by the cell in its write cycle and the claimed cells
not yet returned to the free map, and equals it once traffic stops.

Link parity flags
~~~~~~~~~~~~~~~~~

Bits 7:4 of ``STATUS`` belong to the late change, which is built as an ECO
level of the design, and read 0 without it. Bit 4 + b is set when a read of
bank b's link macro returns a word with an even number of ones, which is a
link parity error (the link word and its bit 31 are given in the Suriname-TM
specification, sections Cell storage and Link parity). Every read of a link
macro is the read of a claimed cell, and its flag is set by the clock edge
that puts the response to that claim on the east pins, one edge before the
uncorrectable flag of the same cell. No port or register can set these flags,
and only a fault of a link macro does, since ``ECC_INJECT`` reaches the data
lanes alone.

Like bits 3:0, the flags are sticky and are cleared by a write with ones in
their positions, and a write clears only the bits that it sets to 1. A core
reset clears them and a fabric reset leaves them.

The block takes no action on a link parity error. The successor is followed,
and start, end and empty-byte count are delivered as read. ``resp_error``
reports the data lanes alone. Until a candidate that is followed flips, a flip
of bit 31, of a reserved bit, of the candidate that the select flag does not
choose, or of either candidate of a cell that was the last of its queue when
claimed changes no port, counter or status bit other than bit 4 + b, and a
flip of start, end or empty-byte count shows in the response to that cell
alone. After a flip of the candidate that is followed, the dequeue can read
and free rows that hold no cell of that queue, rows not written since the
last core reset among them. The responses, the credits, the counters,
``OCCUPANCY``, ``TOTAL`` and every bit of ``STATUS`` other than bit 4 + b are
then not specified until the next core reset.

AHB-Lite transfers
------------------

A transfer starts with an address phase in which ``hsel``, ``hready`` and
``htrans[1]`` (NONSEQ or SEQ) are high. IDLE and BUSY transfers, and address
phases with ``hsel`` or ``hready`` low, start nothing and get a zero-wait OKAY
response. Bursts are taken as a series of single transfers. The outcome of a
transfer is decided by the first row that applies:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - while ``hresetn`` is low
     - none: from the first ``hclk`` edge at which ``hresetn`` is low the
       slave is idle, with ``hreadyout`` high and ``hresp`` OKAY. The fabric
       issues no transfer during its own reset.
   * - while the ``hclk`` copy of the core reset is asserted
     - ERROR
   * - ``hsize`` other than word, or ``haddr[1:0]`` not 0
     - ERROR
   * - address not in the register map, or a calendar slot of 80 or more,
       or a client at or above ``NUM_CLIENTS``
     - ERROR
   * - write to a read-only register
     - ERROR, nothing written
   * - write to ``QUOTA`` whose value, added to the larger of quota and
       holding (below) of every other client, would exceed the credit cap,
       or with bit 10 set (a value of 1024 or more in bits 10:0)
     - ERROR after the wait states of a carried transfer, nothing written
   * - any other read or write
     - carried to the core domain; wait states until the acknowledge
       returns, then OKAY with ``hrdata`` for a read

ERROR takes two cycles, the first with ``hreadyout`` low, as AHB-Lite
requires. The holding of a client in the check of a ``QUOTA`` write is its
held credits with a credit on ``credit_valid``, its stored cells and a cell in
its enqueue write cycle, as they stand in the ``clk`` cycle in which the
register file checks the write (the Suriname-TM specification, sections
Free-cell rule and credit cap and Register interface and clock crossing). A
write that lowers a quota is never refused. The transfer's ERROR starts in the
cycle in which a carried write would end with OKAY.
A carried transfer has 6 ``hclk`` wait states at the nominal
clocks, or 7 when a synchronizer's first stage misses a toggle by a cycle: a
toggle through a two-flop synchronizer each way and two ``clk`` cycles in the
register file. It waits longer while an access from before a fabric reset is
still in the bridge, or while the core copy of the reset is asserted.
``hwdata`` is taken in the cycle in which the transfer is carried, which is
the first cycle of the data phase unless it waits, and the master holds it
through the wait states as AHB-Lite requires. A write whose first data-phase
cycle ends at the ``hclk`` edge at which ``hresetn`` is first low is carried
with that cycle's ``hwdata``, unless an earlier access is still in the bridge,
and then it is dropped. ``hrdata`` is 0 except in the last cycle of a read's
data phase.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - enqueue and dequeue of one client in the same cycle (the cell's write
       cycle is the request's stage 3)
     - The request sees the queue as it was before the write. If it claims
       the last stored cell, the new cell is written into an empty queue and
       becomes its head. Both are correct and the order is kept.
   * - a cell arriving while the client's only cell is dequeued, in the same
       cycle or in the next cycle
     - In both cases the new cell becomes the head of an empty queue and is
       returned to the next request of that client whose stage 3 is at least
       one cycle after the write (a request on the east pins at least one
       cycle after the cell was on the west pins).
   * - a calendar entry written while it is looked up
     - The lookup in the same ``clk`` cycle as the write returns the old
       entry; later lookups return the new one.
   * - a quota written while a cell of that client arrives
     - Independent: the quota governs only the credits, which follow the new
       quota from the third cycle after the write. The arriving cell is
       accepted if its client held a credit.
   * - a counter incremented in the cycle in which it is read
     - The read returns the value before the increment.
   * - a counter incremented in the cycle in which it is cleared
     - The counter is 1 after that cycle: the clear and the increment both
       take effect.
   * - a status flag set in the cycle in which a write clears it
     - The flag stays set.
   * - a link parity flag of bank b set in the cycle in which a write of
       ``STATUS`` clears bit 4 + b (the flag is set by the edge that puts
       the failing cell's response on the east pins)
     - The flag stays set. A clear that takes effect one cycle later leaves
       it at 0.
   * - a link parity flag set in the cycle in which ``STATUS`` is read
     - The read returns the value before the flag is set.
   * - a link parity error and an uncorrectable error in the same cell of
       bank b
     - Both bit 4 + b and bit b are set, bit 4 + b one cycle first, and
       ``ECC_UNCORRECTABLE[b]`` counts the cell. No counter counts the link
       parity error.
   * - a core reset while a link word with a parity error is read, or while
       its flag is being set
     - All link parity flags are 0 after the reset.
   * - error injection and a write of ``ECC_INJECT`` in the same cycle
     - The write wins: the register holds the written value, and the cell
       that took the error is still written with it.
   * - two slot requests of one client in consecutive cycles
     - Each is answered with the next cell of the queue in order, or with
       ``resp_none`` once the queue is empty.
   * - a credit owed while ``TOTAL``, with the credit on the credit port, is
       at the cap
     - The credit waits until cells leave the block.
   * - an AHB access during a core reset
     - ERROR. A transfer already in the bridge when the ``hclk`` copy of the
       core reset asserts also ends with ERROR. A write among those may have
       reached the register file, and the core reset then returns its
       register to the reset value.
   * - an AHB access in the first ``hclk`` cycle after the core reset ends
     - ERROR until the ``hclk`` copy of the core reset releases, two or three
       ``hclk`` edges after ``rst_n`` rises, and carried after it. A transfer
       whose address phase is sampled at the first or second ``hclk`` edge
       after ``rst_n`` rises gets ERROR, at the third ERROR or carried, and
       from the fourth it is carried. If the core copy is still asserted,
       the transfer waits until it releases. A write that gets
       ERROR leaves no effect after the reset.
   * - an AHB access during a fabric reset
     - Not taken (see the table above).
   * - an AHB access in the first ``hclk`` cycle after the fabric reset ends
     - Taken. If an access from before the reset is still in the bridge, wait
       states are inserted until its acknowledge has returned, and its read
       data is discarded.
   * - a cell or slot request during a core reset
     - Ignored. ``credit_init`` and ``resp_init`` fall at the third or
       fourth ``clk`` edge after ``rst_n`` rises, one edge after the core
       copy of the reset releases the pin registers, so a request on the
       pins in the first cycle in which they are low is taken.
   * - ``cell_valid`` high with a client that holds no credit
     - Dropped and counted in ``DROP_NO_CREDIT``.
