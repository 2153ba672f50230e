r13: make signoff from a clean checkout
=======================================

The run rebuilt every stage from a fresh clone, synthesis included, with the
escaped DEF names and the stronger supply path of the macros (M9 straps
2.0 um wide, four cut columns in the macro stacks, bumps fed along the straps
under each pad), and ran every sign-off check and the project's own checks::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The clone was taken at bfff1cf. Before the sign-off step began, the open items
of 43e8ccb and c4436ab were pulled into it; they change signoff/pending alone,
so the layout is that of c4436ab. The flow took 93 minutes, 40 of them in
the ECO round's reroute, and the sign-off 83.

.. image:: r13_routed.png
   :width: 800

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Router violations
   * - placed
     - +22.3
     - 0
     -
     -
   * - clock tree
     - +11.0
     - 0
     -
     -
   * - global route
     - -77.7
     - -1,054
     - +12.4
     -
   * - detailed route, extracted
     - -36.3
     - -255
     - +12.8
     - 0
   * - flavour swaps
     - -24.4
     - -214
     - +12.8
     - 0
   * - ECO round, dropped
     - -30.9
     -
     - +9.2
     -

The ECO round changed 22 cells and routed every signal net again in about 40
minutes, which left setup worse than before it, so the flow kept the design
after the flavour swaps.

Sign-off
--------

The verdict::

    SIGNOFF OPEN suriname_tm (not signed off): 22 passed; open: slack, clocks,
    electrical, sdc, constrained, exceptions

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func SS
     - -12.7 ps, 8 of 33,854 ends, -52.8 ps in all: ``u_bank0.u_link.u_macro/rd_out[13]``
       to ``u_bank0.u_lane3.u_macro/addr_in[3]``
   * - setup, other corners and shift
     - +110.2 ps at TT, +174.1 ps at FF; shift +7.69 ns at SS
   * - hold
     - +27.2 ps at SS, +19.9 ps at TT, +12.7 ps at FF in func; +2.1 ps at FF
       in shift (``scan_in[10]`` to ``u_bank1.link_q[24]``)
   * - slew
     - 74 pins over 320 ps at SS, worst 576 ps at ``rebuffer2790/A``; 17 at
       TT and 8 at FF, worst 460 ps at a clock gate's SE pin
   * - capacitance, port buffers
     - pass
   * - parasitics
     - pass at every corner
   * - power
     - 164.0 mW at TT on the workload, 134.7 mW of it in the macros
   * - IR drop
     - VDD 2.09% (14.6 mV), VSS 2.65% (18.5 mV), both at
       ``u_bank0.u_lane2.u_macro``
   * - routing
     - 0 violations, 0 opens, 0 shorts, nothing above M7 or M9
   * - DRC
     - pass, 258 rules on 126 of 630 windows; 65,663 markers in 19 rules that
       stock blocks break too, which the command does not judge
   * - LVS
     - pass, 0 opens of 90,102 nets, 0 shorts
   * - equivalence
     - 15,367 of 15,367 registers and 574 outputs proved equal to the
       synthesized netlist
   * - coverage
     - 99.46% of lines, 98.87% of branches
   * - mutants
     - 29 of 30, 17 of 20 in control logic
   * - sdc, constrained, exceptions, clocks
     - stopped on the 60-minute time-out of the constraint audit

The worst path of each mode and corner, from the report::

    setup/func/SS   fail -0.012738 ns, u_bank0.u_link.u_macro/rd_out[13] to u_bank0.u_lane3.u_macro/addr_in[3]
    hold/func/SS    pass  0.027189 ns, u_egress.s6_word[429]$_DFF_P_/QN to u_bank2.word_q[111]$_DFF_P_/SI
    setup/func/TT   pass  0.1102 ns, u_bank0.u_link.u_macro/rd_out[13] to u_bank0.u_lane3.u_macro/addr_in[3]
    hold/func/TT    pass  0.019855 ns, u_egress.s6_word[429]$_DFF_P_/QN to u_bank2.word_q[111]$_DFF_P_/SI
    setup/func/FF   pass  0.1741 ns, u_bank0.u_link.u_macro/rd_out[3] to u_bank0.u_lane0.u_macro/addr_in[3]
    hold/func/FF    pass  0.012703 ns, u_descriptors.g_client[13].tail_q[7]$_DFFE_PP_/QN to u_descriptors.g_client[26].pair_b_q[7]$_SDFF_PP1_/SI
    setup/shift/SS  pass  7.692 ns, scan_in[5] to u_calendar.table_b[36][1]$_SDFFE_PP1P_/SI
    hold/shift/SS   pass  0.027189 ns, u_egress.s6_word[429]$_DFF_P_/QN to u_bank2.word_q[111]$_DFF_P_/SI
    setup/shift/TT  pass  7.7906 ns, scan_in[5] to u_calendar.table_b[36][1]$_SDFFE_PP1P_/SI
    hold/shift/TT   pass  0.019855 ns, u_egress.s6_word[429]$_DFF_P_/QN to u_bank2.word_q[111]$_DFF_P_/SI
    setup/shift/FF  pass  7.8296 ns, scan_in[15] to u_ahb_slave.acc_addr[2]$_DFFE_PP_/SI
    hold/shift/FF   pass  0.002074 ns, scan_in[10] to u_bank1.link_q[24]$_DFF_P_/SI
    drc    deck     pass  ran 258 rules
    lvs    opens    pass  0 of 90102 nets open
    lvs    shorts   pass  0 shorts
    ir     drop/VDD pass  2.0864 % (at most 3), 14.6 mV at u_bank0.u_lane2.u_macro (89.144, 21.744)
    ir     drop/VSS pass  2.6494 % (at most 3), 18.5 mV at u_bank0.u_lane2.u_macro (89.144, 21.36)
    power  total    pass  164 mW on the run test=workload, mode func, corner TT

The setup miss is the successor loop. Its link macro and data macro hang on
branches of the clock tree that part at the root buffer, so the 5% derate
falls on about 300 ps of insertion delay on each side with only 7 ps of
common path credit. The slew misses sit on long nets that the repair at
global route had brought under 80% of the limit on estimated wires.

The supply path met the drop limit. Sign-off read 3.87% on VSS at the same
macro on r12, and 2.65% here.

On the same layout, the checks that CI runs on the flow (``make ci-flow``:
the floorplan, bump and flow checks with their bad cases) passed, and ``make
equiv`` proved the routed netlist equal to the RTL with ``scan_en`` held at 0.
The project's own checks in ``make signoff`` passed: all 16 chains shifted
with no wrong bit, no control output was unknown after reset, and every
target check passed, each refusing its bad input.
