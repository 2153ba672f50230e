r30: the quota check that counts what clients hold
==================================================

Refusing QUOTA writes that took the quotas above the credit cap (r29) did
not cover credits held above a lowered quota. With client y on every slot at
quota 16, client x paid its 592 credits and holding them, and x's quota moved
to z (QUOTA[x] = 0, then QUOTA[z] = 592), both writes were taken on r29's
RTL. x's 592 credits kept the shared total at the cap, the round-robin gave
every other place that a cell of y freed to z, and y got 0 cells out from
3,000 to 8,000 cycles after the move (``quota_move`` on 0b4ad53's RTL: 0 of
5,000, at 80 and at 16 clients). A client's stored cells above a lowered
quota, while it has no slot, act the same way.

A QUOTA write is now refused when the new quota and, for every other client,
the larger of its quota and what it holds would exceed the cap. The credit
block keeps the sum of the negative parts of all slacks (``excess``), updated
from the credit on the port, the no-buffer return and the claim of each
cycle, and from a quota write's pending slack in the cycle after it; the
register file adds it, less the written client's own part, to the quotas
after the write. Lowering is never refused. Under the rule the quotas, with
what each client holds above its own, never exceed the cap, so an owed
client is never held back by the cap beyond the cells in the dequeue
pipeline. The same RTL change raised the synthesized count from 65,324 to
67,380 cells (``make synth``).

Checks of the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``quota_move`` at 80 and 16 clients, y's cells in the window
     - 5,000 of 5,000 (0 of 5,000 on 0b4ad53's RTL, where the raise of z
       ended OKAY)
   * - the quota lowering sweep at the head of ``quota_move`` (client 0 at
       full rate lowered by 1 to 5 and raised back, 20 rounds, then client
       1 raised to the rest of the cap)
     - taken; with the claim arm of the excess update mutated, the probe
       stops the run at clk 3,206 and, with the probes off, the raise ends
       with ERROR at clk 5,052
   * - RTL probe (``tb/credit_probe.svh``, RTL benches): the excess equals
       the sum over the slacks, a credit reaches a client at or above its
       quota only within three cycles of its quota write, no quota check
       within four cycles of a quota write
     - holds in every run of ``make bench``, ``make bench-16``, ``make
       bench-reset``; each assertion seen failing on a bad input (the
       pending correction left out: excess 211 against 209; thresholds
       tightened: quota checks come 23 cycles or more after a write, a
       stale credit lands 2 cycles after one)
   * - ``quotas`` reworked to the rule
     - raises refused while lowered clients' cells wait, the same raises
       taken after the cells leave; bit patterns of every quota register
       from reset
   * - review of the change against the specification (design review, rows
       Q1 to Q4)
     - the check held in every case worked; the throughput paragraph, the
       end of a move and a core reset during retries are now stated, and
       the reference model's credit timing is listed as abstract

Layout attempts
---------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - r30a
     - the new RTL, ``make gds THREADS=8`` (flow of 44131cd)
     - route setup -4.2 ps, hold +3.2 ps, 0 violations; final setup +1.2
       ps, hold +5.4 ps; shift hold -8.2 ps at FF (flow). ``signoff run
       --only parasitics,slack,electrical,corners``: setup +8.5 ps at SS,
       hold/shift/FF -4.4 ps, ``scan_in[4]`` to the SI pin of
       ``u_ahb_bridge.reg_addr[7]``, 1 of 33,870 endpoints
   * - r30
     - routed shift-mode hold repair at FF alone (ce2e78c)
     - one hold buffer, shift hold +5.4 ps at FF, 0 violations; func
       figures unchanged

The chain head's input path read +15 ps at the tree, on placement
parasitics. Routed, its capturing flop's clock arrived 35 ps after the ports'
reference register's, and the func repair after route leaves the shift mode
alone. A session with SS and FF both loaded read the same path at +14.9 ps,
because the ports' reference latency was the slow corner's, so the new stage
loads FF alone, as the shift-mode reports already did. The flow repeats
exactly: the final DEF of the same sources at 2 and at 8 threads, and in the
clean checkout, has the MD5 sum ``cc9016f1...``.

The first ``make signoff`` from a clean checkout of a936cfe was stopped in its
base sign-off, whose design check failed on the bench's thirteen runs
(sign-off allows twelve); the quota lowering sweep was then folded into the
head of ``quota_move`` (191f659).

Base level figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r30
   * - synthesized cells, registers
     - 65,324, 15,346
     - 67,380, 15,368
   * - starting utilization
     - 63.06%
     - 63.40% (frozen core)
   * - placed setup slack (flow)
     - +33.2 ps
     - +15.7 ps
   * - route: setup, hold, violations (flow)
     - +14.1 ps, +13.6 ps, 0
     - -4.2 ps, +3.2 ps, 0
   * - final: setup, hold (flow); shift setup, hold
     - +14.1 ps, +9.5 ps; +7,661.5 ps, +9.5 ps
     - +1.2 ps, +5.4 ps; +7,662.4 ps, +5.4 ps
   * - setup at SS, TT, FF (sign-off)
     - +25.3, +155.4, +212.2 ps
     - +8.5, +118.9, +168.5 ps
   * - hold, worst (sign-off)
     - +6.1 ps at FF, both modes
     - +3.6 ps at FF, both modes (``u_ingress.wr_word[384]`` to
       ``wd_in[0]`` of a bank 1 data macro)
   * - power at TT, workload
     - 162.8 mW
     - 162.2 mW (134.7 mW in the macros)
   * - IR drop, VDD and VSS
     - 2.11%, 2.61%
     - 2.06%, 2.61%
   * - cell area, wire length
     - 12,388 um2, 1.027 m
     - 12,591 um2, 1.070 m
   * - coverage, lines and branches
     - 99.47%, 98.94%
     - 99.32%, 98.52%
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 29 of 30, 18 of 20

The setup path at SS runs from ``u_free_map.free_count[16]`` to a slack
register of the credit block, the claim's path into the slack update, which
the excess update now shares. The new mutant survivor is the no-buffer arm of
the excess update's claim test, which only a no-buffer drop reaches.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
191f659, from 07:18 to 09:07 on 2026-12-24; the base's sign-off ran from
07:23 to 08:12::

    PASS  design       14 of 14 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  slack        42 of 42 items passed, 430 s
    PASS  bench        16 of 16 items passed, 711 s
    PASS  gatesim      24 of 24 items passed, 999 s
    PASS  mutants      2 of 2 items passed, 1467 s
    PASS  sdc          21 of 21 items passed, 2896 s
    SIGNOFF PASS suriname_tm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replace r29's in ``runs/signoff.csv``, and the ECO level's sign-off
in the same run added that level's. In the same run: SCAN PASS and RESET-X
PASS with each bad netlist refused, the target check passed (SLVT 8.7%
synthesized and 25.5% in the layout, macro clock lead -10.1 to +20.7 ps) and
refused the bad layout on every target, and the views of both levels agree
(base readback: setup +4.0 ps at SS, hold +5.4 ps at FF).

ECO level on r30's base
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r29
     - r30
   * - patch
     - 2,179 cells added, 488 swept, 4,228 nets to route
     - 2,067 cells added, 499 swept, 4,147 nets to route
   * - after the route stage
     - 183 violations, setup -145.9 ps
     - 45 violations after the changed nets, 0 after their nets were
       routed again; setup -99.5 ps, hold +4.7 ps
   * - after the repair (flow)
     - 183 violations, setup -146.0 ps
     - 0 violations, setup -99.6 ps, hold +5.4 ps, shift hold +5.4 ps
   * - sign-off setup at SS
     - -125.5 ps, 266 endpoints
     - -76.8 ps, 540 endpoints
   * - cells added, nets rerouted (goals)
     - 2,739, 7,963
     - 2,454, 7,154
   * - slew over 320 ps, clock slew at TT
     - 17 pins at SS, 148.1 ps (44 pins)
     - 2 pins at SS, 113.1 ps (31 pins)
   * - hand-off views
     - not built (extraction refused the router's faults)
     - built, ``make check-views`` passed

Its sign-off, from 08:19 to 09:03::

    PASS  frozen       7 of 7 items passed, 320 s
    OPEN  electrical   11 of 13 items passed, 321 s
    OPEN  slack        41 of 42 items passed, 326 s
    FAIL  lvs          7 of 8 items passed, 549 s
    FAIL  routing      6 of 8 items passed, 916 s
    FAIL  drc          3 of 4 items passed, 1468 s
    OPEN  clocks       14 of 16 items passed, 2566 s
    OPEN  goals        10 of 12 items passed, 0 s
    SIGNOFF FAIL suriname_tm_eco (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

The three failures are each a single item, ``nothing fails under the pending
row ...: remove the row``, for r29's rows of routing, shorts, lvs and drc;
every other item of those checks passed, and the rows were removed. Those
checks were not run again after the removal. The rows of slack, electrical,
clocks and the two goals carry r30's figures. The cause of the clean route
on the new base was not studied. ``make eco-equiv`` proved the final
netlist equal to the patched RTL, and the same place check passed.

Clean checkout and release run
------------------------------

CI's script (``bash .ci/run`` with an empty ``HOME``) on a clean clone of
bf28b3c beside the locked limits passed all ten steps in 1,492 s, the ECO
level's route (1,118 s, 0 router violations, setup -99.5 ps) included; its
final DEF has r30's MD5 sum.

``signoff run signoff/suriname_tm.toml --release -j 8`` on that clean build,
from 10:00 to 10:50, stopped drc and lvs on a GDS that CI's flow does not
write::

    ERROR drc          0 of 1 items passed, 85 s
    ERROR lvs          0 of 1 items passed, 85 s
    PASS  sdc          21 of 21 items passed, 2791 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL suriname_tm (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The GDS was merged from that build's final DEF (``flow/gds.py``, the flow's
GDS step) and drc and lvs were run on it alone: lvs 7 of 7 and drc 3 of 3 items passed (10:51 to 11:01). A whole release run on a build with the GDS was not repeated.

