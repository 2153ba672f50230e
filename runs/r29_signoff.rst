r29: the base laid out again with refused quota writes and one reset release
=============================================================================

The RTL changed in three places: a QUOTA write that would take the quotas
above the credit cap ends with ERROR and writes nothing (quota field of 10
bits, a running sum in the register file, the refusal carried back through
the bridge), the core reset's release is sampled once into ``clk`` with the
init outputs registered from the core synchronizer's output, and the gather
merges banks 0 and 1 first through a kept net. The base was laid out again
from synthesis with the flow of the same commits, at 8 threads.

Layout attempts
---------------

The first two layouts of the new netlist failed global routing, and the
causes were found from the router's messages and the placed DEF before each
next run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - r29a
     - refused quota writes, reset copies behind the shared first stage
     - global route failed (GRT-0116): 368 gcell edges short near
       (205.2, 127.7) um, 2,364 nets across the middle against 2,066 tracks
   * - r29b
     - floorplan held to the frozen core (the netlist had moved every macro
       by 0.43 um)
     - global route failed: 595 edges short, 2,462 nets across the middle
   * - r29c
     - gather: banks 0 and 1 merged first, kept through synthesis
     - routed clean: setup +12.1 ps, hold +9.0 ps, 0 violations; sign-off's
       gate-level tools could not read the netlist (an inverter and its net
       both named ``select_invert_0``)
   * - r29d
     - the bank select's inverted net named apart
     - same figures; sign-off's crossing check failed: the shared first
       stage fed three flops
   * - r29
     - init copies registered from the core synchronizer's output
     - routed clean, signed off

The cause of r29a and r29b was in the netlist. Counting the nets of the placed
DEF that cross x = 167.6 um, the gather's bank 1 read registers added 192 and
the descriptors 226 to 572 over the earlier netlist. Tracing each bit of the
gather register ``s6_word`` back through its cone showed why: the earlier
netlist merged banks 0 and 1 first in 561 of 576 bits, and the new one merged
banks 2 and 3 first in 572 bits and took banks 0 and 1 separately into the
last gate. Either that gate sat west, and the merged east banks and the
result crossed back, or it sat east, and both west banks crossed. With the
west merge kept (``word_west`` and ``link_west`` in the egress), every bit
merges banks 0 and 1 first, and the router reported no congestion at all in
r29c (the earlier base had warned of 14% of the die above 115%).

Base level figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (signed off before)
     - r29
   * - synthesized cells, flops
     - 64,713, 15,367
     - 65,324, 15,346 (registers in sign-off)
   * - starting utilization
     - 62.99%
     - 63.06% (frozen core)
   * - placed setup slack (flow)
     - +20.0 ps
     - +33.2 ps
   * - route: setup, hold, violations (flow)
     - not in its record
     - +14.1 ps, +13.6 ps, 0
   * - final: setup, hold (flow); shift setup, hold
     - not in its record
     - +14.1 ps, +9.5 ps; +7,661.5 ps, +9.5 ps
   * - setup at SS, TT, FF (sign-off)
     - +5.0, +118.3, +177.7 ps
     - +25.3, +155.4, +212.2 ps
   * - hold, worst (sign-off)
     - +5.5 ps at FF
     - +6.1 ps at FF, both modes
   * - power at TT, workload
     - 164.3 mW
     - 162.8 mW (134.7 mW in the macros)
   * - IR drop, VDD and VSS
     - 2.10%, 2.64%
     - 2.11%, 2.61%
   * - cell area, wire length
     - 12,622 um2, 1.190 m
     - 12,388 um2, 1.027 m
   * - coverage, lines and branches
     - 99.46%, 98.87%
     - 99.47%, 98.94%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

``signoff run signoff/suriname_tm.toml -j 8 --record`` on r29's build (layout
inputs of commit d811896, sign-off configuration and bench of d0a9716), from
00:57 to 01:51 on 2026-12-24::

    PASS  crossings    6 of 6 items passed, 141 s
    PASS  slack        42 of 42 items passed, 519 s
    PASS  bench        15 of 15 items passed, 544 s
    PASS  gatesim      22 of 22 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1085 s
    PASS  mutants      2 of 2 items passed, 1388 s
    PASS  sdc          21 of 21 items passed, 3256 s
    SIGNOFF PASS suriname_tm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace r19's in ``runs/signoff.csv``. On the same build: ``make
views check-views check-views-case`` passed (the readback of each corner's
Liberty and SPEF with the mode's SDC: setup +18.4 ps at SS, hold +9.4 ps at
FF), ``make check-scan check-scan-case check-reset-x check-reset-x-case``
passed (SCAN PASS, RESET-X PASS, and each bad netlist refused), ``make
check-targets check-targets-case`` passed (SLVT 8.8% synthesized, 26.7% in the
layout, macro clock lead -37.9 to +11.7 ps) and ``make check-flow`` passed on
every figure, the shift mode's included.

Clean checkout and release run
------------------------------

CI's script (``bash .ci/run`` with an empty ``HOME``) on a clean clone of
08c0ea6 beside the locked limits passed all ten steps, the ECO level's route
(1,018 s) included. Its synthesized netlist, final DEF and routed netlist
have the MD5 sums of r29's (``final.def`` ``661a68ca...``); the GDS merged
from that DEF differs in its time stamps only. ``signoff run
signoff/suriname_tm.toml --release -j 8`` on that clean build, from 02:50
to 03:46::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 449 s
    PASS  sdc          21 of 21 items passed, 3316 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS suriname_tm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: a ``make signoff`` from a clean checkout to its end on both levels;
the levels were built and signed off stage by stage.

ECO level on r29's base
-----------------------

``make eco-layout THREADS=4`` on r29's build, the flow's defaults (whole
cones copied, zones from minimum cuts, repair before the route, changed nets
routed alone). The same stages at 8 threads with CI's route time (``make
check-eco-route THREADS=8 ECO_ROUTE_SECONDS=600``) gave the same figures, and
CI's clean checkout of 08c0ea6 gave them again.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27 (earlier base)
     - r29
   * - patch
     - 2,082 cells added, 472 swept, 4,137 nets to route
     - 2,179 cells added, 488 swept, 4,228 nets to route
   * - after the route stage
     - 1,087 violations
     - 183 violations, setup -145.9 ps, hold +8.0 ps, shift hold +7.8 ps
   * - after the repair (flow)
     - 1,002 violations, setup -156.6 ps
     - 183 violations, setup -146.0 ps, hold +8.0 ps
   * - equivalence of the routed netlist with the patched RTL
     - EQUIVALENT
     - EQUIVALENT (``make eco-equiv-routed``, also in CI)
   * - macro and pin places against the base
     - same
     - SAME PLACE PASS, and the case with one macro moved refused

On the new base the violations left are in the control spine, at x 200 to
210 um and 160 to 170 um (143 of 183 on M6), where the copied decodes of the
client cross to the pair parity registers; over bank 3's macro column, where
r27 left most of its 1,002, none remain.

``make eco-signoff THREADS=8`` on that build, from 02:20: the checks below
ended before the run's own process was ended by the kernel for lack of
memory at about 03:00, while the base's release run went beside it (the
constraint audit and the goals of this level had not ended)::

    PASS  frozen       7 of 7 items passed, 256 s
    OPEN  electrical   7 of 13 items passed, 330 s
    OPEN  slack        41 of 42 items passed, 344 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  bench        15 of 15 items passed, 360 s
    OPEN  lvs          6 of 7 items passed, 390 s
    PASS  power        4 of 4 items passed, 846 s
    PASS  ir           2 of 2 items passed, 1113 s
    PASS  gatesim      22 of 22 items passed, 1149 s
    PASS  rtl          7 of 7 items passed, 1175 s
    OPEN  routing      4 of 19 items passed, 1246 s
    OPEN  drc          3 of 7 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1618 s

* slack: setup at SS in func -125.5 ps, ``u_enqueue.e2_client[2]`` to bit 31
  of ``u_bank0.u_link.u_macro``, 266 of 34,263 endpoints, -17.13 ns in all;
  every other item, hold included, passed.
* electrical: 17 pins over 320 ps at SS and 6 at TT and FF in each mode, the
  worst the scan enable pins of the link clock gates of the pair parity
  (``u_descriptors.g_client[73].u_gate_link.u_icg/SE``, 401.6 ps at SS).
* routing: 206 violations in sign-off's own trace (92 shorts on M6, 51
  end-of-line keep-outs on M6, 18 on M4, the rest cut and metal spacing).
* lvs: 80 shorts; drc: 24 markers beyond a stock block's (M6.S.2 14, V5 5,
  V6 3, M4.S.2 2), all at the router's violations.
* The own checks beside it passed: equivalence of the final netlist, the
  macro and pin places with their bad case, SCAN PASS and RESET-X PASS.
* ``make views LEVEL=suriname_tm_eco``: extraction refuses the layout's 174
  faults (RCX-0577), so the ECO level's views were not built.

The constraint audit and the goals were run again on the same build with
``--only`` (``routing,sdc,constrained,exceptions,clocks,goals`` in 3,130 s,
then ``design,size,placement,frozen,bench,goals``, since goals take their
figures from the other checks)::

    OPEN  routing      4 of 19 items passed, 532 s
    OPEN  clocks       14 of 16 items passed, 3129 s
    PASS  constrained  19 of 19 items passed, 3129 s
    PASS  exceptions   3 of 3 items passed, 3129 s
    PASS  sdc          21 of 21 items passed, 3130 s
    PASS  frozen       7 of 7 items passed, 144 s
    OPEN  goals        10 of 12 items passed, 0 s

* clocks: clock slew at TT 148.1 ps against 60 ps at ``u_bank3.link_q[16]``,
  44 of 15,567 clock pins over, beside the router's violations.
* goals: 2,739 cells added (at most 1,500) and 7,963 nets rerouted (at most
  5,000).
