Suriname-TM integration notes
=============================

``suriname_tm`` is delivered as one hard block with its GDS, LEF, Liberty
views at the slow, typical and fast corners, the routed netlist, its SPEF and
the SDC of each mode. It is placed eight times in the router's network
processor, one per 400G FlexE group. This note gives what the chip needs to
connect and time it. The ports and registers themselves are described in the
interface description.

The routed DEF gives the brackets in the names of flattened registers and
nets escaped (``u_dequeue.s4_head\[4\]$_DFF_P_``), as OpenROAD names them
when it reads the netlist, while port bits stay bus bits (``cell_data[3]``).
A tool that reads these names as bus bits cannot match them to the SPEF.

Neighbours
----------

The egress traffic manager connects to the west edge. It keeps one credit
counter per client, adds one for every cycle with ``credit_valid`` high for
that client, takes one for every cell that it sends, and sends a cell only
while it holds a credit for the cell's client. It clears every counter while
``credit_init`` is high. A cell sent without a credit is dropped and counted.

The FlexE shim connects to the east edge. It sends at most one slot request a
cycle and must accept every response 7 cycles later, because the slot port has
no ready signal. While ``resp_init`` is high the shim cancels its outstanding
requests, since they will not be answered, and sends no new one until it
falls.

The fabric's AHB-Lite interconnect connects to the north edge. The block
decodes ``haddr[11:0]`` only, so the fabric decodes the block's 4 KB window
into ``hsel``. ``hburst``, ``hprot`` and ``hmastlock`` are not used.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Requirement
   * - ``clk``
     - 1.2 GHz core clock, entering at the north edge
   * - ``hclk``
     - 400 MHz fabric clock, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous assertion and release; held low for at least the pulse
       width that the specification gives, so that both halves of the
       register bridge see it
   * - ``hresetn``
     - asserted and released synchronously to ``hclk``, timed as an AHB input
   * - ``scan_en``, ``scan_mode``
     - 0 in functional operation; both 1 to shift the 16 scan chains

Port timing
-----------

Input and output delays are budgets at the block's pins, counted from the
mean clock arrival at the block's port registers. The chip must deliver
inputs and take outputs within the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - Budget at the pin
   * - ``cell_*`` inputs
     - ``clk``
     - 375 ps input delay
   * - ``credit_*`` outputs
     - ``clk``
     - 415 ps output delay
   * - ``slot_*`` inputs
     - ``clk``
     - 335 ps input delay
   * - ``resp_*`` outputs
     - ``clk``
     - 335 ps output delay
   * - AHB inputs and outputs
     - ``hclk``
     - 1.0 ns each way
   * - ``scan_*``
     - both, ``shift`` mode
     - 2.0 ns each way

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh. The chip
feeds each rail from its bumps on a 50 um pitch, at the M9 straps under each
bump, and each 16 um bump pad must meet the straps under it along its whole
height. The static IR drop limit of 3% per rail applies to the block alone, so
the chip's own drop down to the bumps must be budgeted separately, since the
two add. M8 and M9 over the block are taken by its mesh. Signals of the
chip may not cross the block on M1 to M7.
