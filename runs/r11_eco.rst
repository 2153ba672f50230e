r11: wider gap between stacked macros, and the ECO round
========================================================

With stacked macros 0.096 um apart the floorplan gained a row (die 343.44 x
171.72 um, 62.99% starting utilization). Placement and the clock tree met
timing on estimated wires (+11.7 and +0.6 ps); the global route read -81.4 ps
and -1.5 ns. Detailed routing left one M4 short under the bank 3 link macro
after five rounds; a second call of the router went on from those wires and
closed it. The extracted result missed setup by 50.0 ps on about 20 ends, all
on the gather (bank select to the gather registers, and the gather registers
to the ECC counters in the east strip), with hold met by 4.4 ps.

The first ECO round repaired at the price of area of the whole flow and
changed 7,252 cells, 1,986 of them new buffers, and 15,102 nets. The router
then left 93 violations, and 67 after two more calls, all M6 shorts in the
bands where M6 is the only horizontal layer: the south end of the bank 2 and
3 columns and the spine under the bank 3 link macro.

Fix: the ECO round repairs at the tool's default price of area and without
closing ends beyond the worst, so that it changes what the failing ends need,
and the router gets two further calls after an ECO too.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - placed
     - +11.7
     - 0
     -
     -
   * - clock tree
     - +0.6
     - 0
     - +5.9
     -
   * - global route
     - -81.4
     - -1,462
     - +5.4
     -
   * - detailed route, extracted
     - -50.0
     - -597
     - +4.4
     - 0
   * - first ECO round
     -
     -
     -
     - 93, then 67

Second ECO round
----------------

With that fix the ECO round repaired 3,993 cells and, because new buffers
between fixed wires had not closed in the bands where M6 is the only
horizontal layer, routed every signal net again on new guides (commit
26a515a). The router closed with no violation after about 33 minutes, and
hold held, but the worst setup slack fell from -50.0 to -99.9 ps. The new
wires of the gather are longer: the worst ends run from the gather registers
``u_egress.s6_word`` to the ECC event registers ``u_egress.ecc_corrected``.
The flow therefore keeps the ECO round only if it leaves no router violation
and setup and hold no worse than the routed design (commit 983944c). Here
the round is dropped and the routed design, -50.0 ps with no router
violation, is the final one; its miss stands in the open items.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - detailed route, extracted
     - -50.0
     - -597
     - +4.4
     - 0
   * - second ECO round, extracted
     - -99.9
     - -1,306
     - +6.7
     - 0

.. image:: r11_routed.png
   :width: 800

Named paths
-----------

The three paths that the plan's budgets name, at SS with OCV and
uncertainty, from the path reports of each stage (slack in ps; the routed
figures are extracted). The successor loop runs from a link macro's read
data to the address and chip-enable pins of the macros, the successor flag
read from a link macro's read data to ``u_dequeue.s5_sel``, and the stage-3
head read from ``u_calendar.lk_client`` to ``u_dequeue.s4_head``. The figures
are those of a clean-checkout run of the flow at commit 26a515a, whose
placement and clock tree equal r11's.

.. list-table::
   :header-rows: 1

   * - Path
     - Placed
     - Clock tree
     - Routed
   * - successor loop
     - +38.0
     - +33.4
     - -21.9
   * - successor flag read
     - +19.1
     - +6.3
     - -2.2
   * - stage-3 head read
     - +101.0
     - +97.9
     - +73.7
