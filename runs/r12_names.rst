r12: parasitics with escaped names, and the macros' supply path
===============================================================

The whole sign-off of r11 and the first groups run on r12 lost the parasitics
of about 34,000 of 89,000 nets. Sign-off reads the layout from the DEF and then
its own SPEF, and its timer looks up instances by the escaped form of their
names (``u_dequeue.s4_head\[4\]$_DFF_P_``), as OpenROAD stores a netlist's
escaped identifiers. The flow's DEF gave the flattened register names plain
(``u_dequeue.s4_head[4]$_DFF_P_``), so every pin of a register was missing from
the SPEF as read, and every net on a register kept only part of its
parasitics. A two-register netlist read both ways shows it: the plain DEF gives
'instance ... not found' for every pin of the SPEF, the escaped one none.
flow/def_names.py now escapes the brackets of flattened instance and net
names in the final DEF and leaves the port bits as bus bits.

The r12 DEF, rewritten so, was signed off again for the groups that rest on
the parasitics::

    signoff run signoff/suriname_tm.toml --only parasitics,slack,power,ir,electrical -j 4

.. list-table::
   :header-rows: 1

   * - Check
     - r12, plain names
     - r12, escaped names
   * - parasitics
     - 34,149 nets partial
     - pass
   * - setup, func SS
     - -4.6 ps, 2 ends
     - -1.6 ps, 1 end (link macro ``rd_out[8]`` to ``u_free_map.free_count[8]``)
   * - hold, worst of all modes and corners
     - -14.1 ps at FF, 42 ends
     - +6.7 ps at FF
   * - power
     - stopped
     - pass, 163.4 mW at TT on the workload, 134.7 mW of it in the macros
   * - IR drop
     - stopped
     - VDD 2.83%, VSS 3.87% (27.1 mV at ``u_bank0.u_lane2.u_macro``)
   * - slew at SS
     - 27 pins over
     - 69 pins over, worst 477 ps at ``_083239_/B3``

The deck run on the r12 GDS (``--only drc``, 126 of 630 windows) found no V6
marker, so the cut pitch of 0.114 um in the macro stacks mended the 505
markers of r11.

The drop is worst at the macros of the south row, which are farthest from the
VSS bumps and draw 3.4 mW each by their Liberty power. The flow's own
estimate, run on the floorplan alone with the macros at that power, put the
same macro at 27.4 mV, within 0.3 mV of sign-off, and then compared grids:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - r12: M9 1.6 um, two cut columns in the macro stacks, one feed point a strap under each bump
     - 2.99
     - 3.59
   * - M9 2.0 um, four columns
     - 2.50
     - 2.82
   * - the same, and a stack on every M4 stripe of each macro
     - 1.88
     - 2.18
   * - r12 grid, a feed point every 2 um along each strap under a 16 um pad
     - 2.46
     - 3.04
   * - M9 2.0 um, four columns, feed points every 2 um under the pad
     - 2.12
     - 2.35

A stack on every stripe overflowed the global route over the field (1,951
gcell edges short of tracks), as in r08. The last row
routed globally with no overflow and a WNS of -77.7 ps (r12: -80.8 ps), and
became the grid of the next run.

Slew was the other miss. Repairing it to 60% of its limit at global route, in
place of 80%, inserted 1,768 buffers in place of 427 and overflowed the global
route at the south end of the field, so the margin stays at 80% and the miss
stays open.
