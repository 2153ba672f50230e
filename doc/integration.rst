Suriname-TM integration notes
=============================

``suriname_tm`` is delivered as one hard block with its GDS, an abstract LEF,
Liberty timing models at the slow, typical and fast corners, the routed
netlist, its SPEF at each corner, the SDC of each mode and a pin order table.
It is placed eight times in the router's network processor, one per 400G
FlexE group. This note gives what the chip needs to connect and time it. The
ports and registers themselves are described in the interface description.

Views
-----

``make views`` writes the views of one level from its routed layout into the
``views`` folder beside that layout. The base level is built in
``build/flow``, and the ECO level with ``make views LEVEL=suriname_tm_eco
LEVEL_OUT=build/flow_eco``. File names carry the level's name, and every view
names the cell as the level's DEF names its design, which is ``suriname_tm``
at the base level.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the routed layout as the flow streams it, top cell ``suriname_tm``,
       with a label on every pin on the label layer of its metal
   * - ``LEVEL.lef``
     - the abstract: ``CLASS BLOCK``, ``SIZE 343.44 BY 171.72``, the signal
       pins on M4 (west and east) and M5 (north), VDD and VSS as M9 straps
       over the whole core, and obstructions on M1 to M9 over the whole
       outline
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the ``func`` mode, one corner each
   * - ``LEVEL.v``
     - the routed netlist, flat, without fill and tap cells and without
       supply connections
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the routed layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as they apply to the routed layout
   * - ``LEVEL.pin_order.txt``
     - every pin with its edge, order, direction, layer and position

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup
   * - TT
     - 0.70 V
     - 25 C
     - power
   * - FF
     - 0.77 V
     - 0 C
     - hold

The fakeram macros have a typical view only, which every corner uses with a
10% derate, so every figure that rests on the macros' timing is an estimate.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads its own corner's libraries
alone. With several corners loaded, the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The models are written
from the ``func`` constraints without the port driver, because a model counts
a driving cell into every arc. Their arcs therefore start at the block's pins
and include the clock tree, so a check at an input and a delay to an output
are counted from the edge at the ``clk`` or ``hclk`` pin.

``scan_en`` and ``scan_mode`` are held at 0 in the models, as in functional
operation. The scan ports carry no arcs and the ``scan_out`` pins no timing
group. Shift timing is read from the netlist, the SPEF and the ``shift`` SDC.
The model leaves out exceptions given with ``-to`` or ``-through``. All such
exceptions of the ``func`` constraints lie between registers of the register
bridge, where no arc of the model passes. The area in the models (38,534 um2
on r13) is not the outline, which is the LEF's ``SIZE``.

Netlist and parasitics
~~~~~~~~~~~~~~~~~~~~~~

The routed DEF gives the brackets in the names of flattened registers and
nets escaped (``u_dequeue.s4_head\[4\]$_DFF_P_``), as OpenROAD names them
when it reads the netlist, while port bits stay bus bits (``cell_data[3]``).
A tool that reads these names as bus bits cannot match them to the SPEF. The
netlist gives the same names as escaped identifiers, and the SPEF escapes
every special character in them (``u_dequeue\.s4_head\[4\]\$_DFF_P_``).

The kit has one set of extraction rules, so the three SPEF files are
extracted alike and carry the same resistance and capacitance. They come from
the place-and-route tool's extraction. Sign-off extracts the layout afresh
with its own, and the two differ on the worst setup path at SS, as the table
below shows. 683 outputs drive no load and have no parasitics, among them
bits 31:28 of the link macros' read data.

Constraints
~~~~~~~~~~~

Each mode's SDC is written from the project's constraints on the routed
layout, with every value written out, so it holds no variable, procedure or
sourced file. It starts with ``set_units -time ps -capacitance fF``. The port
driver is named without its library (``BUFx4_ASAP7_75t_R``), so that the
file reads at every corner.

The port budgets count from the mean clock arrival at the port registers. The
file gives that arrival as the clock pin of one register (``-reference_pin``),
the register nearest the mean at SS, TT and FF together. On r29 that pin is
within 0.2 ps of the mean at every corner, as the log of ``make views``
shows for each clock and corner. A timer that does not take a reference pin
can instead add the clock insertion of the table in Clocks and resets to each
budget.

Pin order
~~~~~~~~~

The pin order table lists every signal pin once, with its edge, its place
along the edge, direction, layer, the centre of its shape and its size, in
um from the die's south-west corner. West and east pins run south to north
and north pins west to east. VDD and VSS are listed strap by strap as edge
``area``. ``doc/pin_order.txt`` is the base level's table, written by
``scripts/pin_order.py`` from the final DEF of r13 (``make pin-table``).

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 537
     - ``cell_*`` in the lane order of ``cell_data``, ``credit_*``
   * - north
     - M5
     - 152
     - AHB, clocks, resets and scan
   * - east
     - M4
     - 540
     - ``slot_*``, and ``resp_*`` in the lane order of ``resp_data``
   * - area
     - M9
     - 46 and 47
     - VDD and VSS straps

Neighbours
----------

The egress traffic manager connects to the west edge. It keeps one credit
counter per client, adds one for every cycle with ``credit_valid`` high for
that client, takes one for every cell that it sends, and sends a cell only
while it holds a credit for the cell's client. It clears every counter while
``credit_init`` is high and counts no credit then. A cell sent without a
credit is dropped and counted.

The FlexE shim connects to the east edge. It sends at most one slot request a
cycle and must accept every response 7 cycles later, because the slot port has
no ready signal. While ``resp_init`` is high the shim cancels its outstanding
requests, since they will not be answered, takes no response, and sends no
new request until it falls.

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

``rst_n`` is synchronized inside the block. Its release is sampled once into
``clk`` by a two-flop synchronizer that resets the core, and ``credit_init``
and ``resp_init`` come from one flop each at the west and east edges,
registered from that synchronizer's output. They fall at the third or fourth
``clk`` edge after ``rst_n`` rises, one edge after the core leaves reset, so
a cell or slot request in the first cycle in which they are low is taken.

The clock insertion below is the mean arrival at the block's registers after
an edge at its pin, from the logs of ``make views`` on r29. The timing models
count it with no driver at the pin, and the SDC with its
``BUFx4_ASAP7_75t_R`` driver and 4 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, no driver
     - 285.0 ps
     - 213.2 ps
     - 173.1 ps
   * - ``clk``, SDC driver
     - 329.4 ps
     - 239.0 ps
     - 189.7 ps
   * - ``hclk``, no driver
     - 54.0 ps
     - 41.4 ps
     - 34.4 ps
   * - ``hclk``, SDC driver
     - 83.4 ps
     - 59.4 ps
     - 46.7 ps

Port timing
-----------

Input and output delays are budgets at the block's pins, counted from the
mean clock arrival at the block's port registers. The chip must deliver
inputs and take outputs within the rest of the cycle. Measured from the edge
at the clock pin, an input may therefore arrive its budget plus the clock
insertion after that edge (375 + 285.0 ps for ``cell_*`` at SS).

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
height. The bump positions that sign-off assumes stand in the power sources
of the sign-off configuration, which ``make check-bumps`` holds to the
floorplan.

The static IR drop limit of 3% per rail belongs to the block alone, counted
from its bumps. The chip's own drop down to the bumps comes on top of it, so
the chip must budget that drop separately. Sign-off of r29 read 2.11% on VDD
and 2.61% on VSS at the macros' Liberty power. M8 and M9 over the block are
taken by its mesh. Signals of the chip may not cross the block on M1 to M7.

ECO level
---------

The ECO level, ``suriname_tm_eco``, adds a parity bit to every link word and
a sticky flag per bank in bits 7:4 of ``STATUS``, which read 0 at the base
level. Its outline, pins and macro placement are those of the base level, so
its views replace the base level's without a change at the chip, and its pin
order table must equal ``doc/pin_order.txt``. The block takes no action on a
parity error, and software is expected to apply a core reset once it finds a
flag set. The change is specified in the Suriname-TM specification, section
Link parity, and what software sees in the Suriname-TM interface, section
Link parity flags.

Checks on the views
-------------------

``make check-views`` compares the views of a level with its final DEF and
reads them back from the written files alone. ``make check-views-case`` runs
the same check on the bad views in ``tests/cases/views_bad.*`` and requires
it to name each of their faults and no other.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Compared with the DEF
   * - LEF
     - cell, outline, each pin's name, direction, layer and shapes, and
       obstructions on M1 to M9 over the outline
   * - GDS
     - top cell, outline, and a label on a shape of every pin
   * - Liberty, each corner
     - cell, pins and directions, and the clock-to-output of the outputs,
       which must fall from SS to TT to FF
   * - netlist
     - module, ports and directions
   * - SPEF, each corner
     - design, ports and directions
   * - pin order table
     - every row, and every row of ``doc/pin_order.txt``
   * - SDC, each mode
     - no Tcl beyond the object queries, and every port named a pin

The read-back links the netlist, reads the corner's model, SPEF and one mode's
SDC, and fails on a warning, on a loaded net without parasitics and on an
unconstrained endpoint other than an input that drives nothing. The ``func``
mode is read back by the open timer (OpenROAD), and ``shift`` by the
place-and-route tool. In ``shift``, ``scan_en`` holds the test enable of every
clock gate at 1, and OpenROAD's timer then passes no clock through the gates.
Read back by OpenROAD at FF, the ``shift`` views of r13 left 12,953 endpoints
unconstrained, and the check failed on them.

The worst slacks of the read-back on r29 (``make check-views`` on r29's
build) are given below beside those of the sign-off of r29, which extracts
its own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - ``func`` SS
     - 18.4 ps
     - 25.3 ps
     - 20.8 ps
     - 19.6 ps
   * - ``func`` TT
     - 154.6 ps
     - 155.4 ps
     - 19.1 ps
     - 17.9 ps
   * - ``func`` FF
     - 212.3 ps
     - 212.2 ps
     - 9.4 ps
     - 6.1 ps
   * - ``shift`` FF
     - 7,814.7 ps
     - 7,841.3 ps
     - 9.5 ps
     - 6.1 ps

A read-back of ``func`` at SS with the SPEF that sign-off extracted from r13,
in place of the views' own, gave -12.7 ps and 27.2 ps, the sign-off figures,
so the difference comes from the extraction alone. On r29 the views' SPEF is
the more pessimistic for setup, and gives 3.3 to 3.4 ps more hold slack than
sign-off at FF in both modes; the chip should keep that much hold margin at
the block's pins.

Not checked
~~~~~~~~~~~

* No chip was built with these views, so no router has reached the pins
  through the LEF's obstructions, and no chip-level timing has used the
  models.
* The models were not compared arc by arc with timing of the netlist and SPEF
  in the chip's context.
* The GDS was compared with the DEF on its top cell, outline and labels
  only. Its layout is the flow's final GDS, which sign-off checks by DRC and
  LVS.
* The views of the ECO level could not be built: its layout still holds
  router violations (r23: 3,994, r25: 826), and extraction refuses a layout
  with such faults (r23: "2,307 faults of the layout; no parasitics are
  kept"), so ``make views LEVEL=suriname_tm_eco`` stops at the SS Liberty
  view. The ECO level is not signed off.
