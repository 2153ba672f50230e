r14b: repair on the extracted wires of r13
=========================================

The ECO stage of r13 swapped threshold flavours (-36.3 to -24.4 ps on the
flow's extraction) and then ran one repair round that destroyed every signal
wire and routed the die again; the round came out worse and was dropped. Two
ways to repair only what changed were tried on the routed database of r13.

Rounds of OpenROAD commands
---------------------------

The round repaired slew and load on the extracted wires, then setup, moved
only new and resized cells, and destroyed the wires of the nets whose pins
changed or moved (157 cells and 290 nets). The router left 74 violations after
its first call and 134 after the second, in the bands over the macros where M6
is the only horizontal layer; the run was stopped. These rounds stay in the
flow for a tool without a routed repair of its own.

The tool's routed repair
------------------------

The place-and-route tool's routed repair does the same in small rounds:
it repairs on the extracted wires, routes only the changed nets, extracts
again, and puts back the cells of a round that leaves router violations or
gains too little. On r13 (flow's extraction, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Pins at or over a limit
   * - routed
     - -36.3
     - -267.4
     - +12.8
     - 99
   * - 1, kept
     - -36.2
     - -61.1
     - +12.8
     - 40
   * - 2, kept
     - +1.8
     - 0
     - +12.8
     - 38
   * - 3, kept
     - +1.8
     - 0
     - +12.8
     - 13
   * - 4, kept
     - +0.7
     - 0
     - +12.5
     - 1
   * - 5 to 13
     - undone: cells did not route, or too little gain
     -
     -
     -

Sign-off's slack and electrical groups on that layout
(``signoff run ... --only slack,electrical``): setup +12.9 ps at SS in func,
hold +2.2 ps (the shift mode at FF), every slack item passed. Slew failed on
26 pins at SS and 2 at TT, worst 380 ps at the SE pin of a clock gate
(``u_descriptors.g_client[13].u_gate_link.u_icg``): 22 SE pins of clock gates
and count registers on leaves of the scan enable tree, which the func mode
holds at 0 so that no func repair sees them, and two data nets.

The successor loop after the repair, with sign-off's SS parasitics: the same
clocks (launch 344.2, capture 285.2, credit 6.9 ps) and the data path from
``rd_out[13]`` to ``addr_in[3]`` 26.5 ps shorter (479.3 to 452.8 ps), since
the repair sized up the two inverters that drove the long wires
(``rebuffer23768`` INVx2 to INVx3, ``rebuffer5778`` and ``rebuffer21615``
INVx6 to INVx8); slack +13.4 ps.

Changes that followed
---------------------

- The ECO stage runs the tool's routed repair where a hook provides it, in the
  func mode and then in the shift mode, in which the scan enable tree and the
  scan paths are timed.
- The scan enable tree is built to the slew limit: leaf groups no wider or
  taller than 40 um under BUFx6f, and slew repair in the shift-mode session
  after the clock tree.
