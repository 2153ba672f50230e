r15 to r17: slew after the routed repair
========================================

The whole sign-off of r14 read 9 pins over the 320 ps limit at SS: three SE
pins on one leaf of the scan enable tree at 356 ps and six long data nets at
321 to 355 ps. The flow's own report had shown none of the three SE pins.

Cause
-----

The timer computes no slew on a net that case analysis holds constant. Both
modes hold ``scan_en`` (0 in ``func``, 1 in ``shift``), so no stage of the flow
saw the scan enable tree, while sign-off checks the slew of every net. The
repairs after placement treated the tree as free to take apart. Counted on the
r16 databases (the same flow as r14):

.. list-table::
   :header-rows: 1

   * - Database
     - Scan enable buffers
   * - after global placement, as built
     - 1,092 BUFx6f
   * - after placement repair
     - 827 (574 BUFx6f, 100 BUFx5, 64 BUFx8, 85 BUFx3, 4 BUFx2)
   * - routed
     - 827, 9 of them BUFx2

Read with ``scan_en`` free on r14's final design, the flow's extraction gave
1 to 7% more slew than sign-off's on the cell pins over 300 ps, not less, so
the routed repair's aim of 256 ps had more margin than it needed. The four
data pins that stayed over 320 ps were over it in the flow's own extraction
too: the routed repair had taken back the rounds that the router could not
close.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r15
     - r14's routed design, ECO stage with ``scan_en`` free and an aim of
       300 ps (commit 63ec28f)
     - flow +0.2 ps setup, +5.6 ps hold. Sign-off (``--only
       electrical,slack``): 26 pins over 320 ps at SS, worst 449.9 ps, 12 at
       TT and FF, one output at 100.7 fF (limit 92.16 fF), setup +4.5 ps. The
       repair no longer added the buffers that r14's had put on these nets,
       and a scan enable leaf (BUFx3, 11 loads, 44.5 fF) read 405 ps.
   * - r16
     - clean checkout of 63ec28f
     - the ECO stage gave exactly r15's figures, so the run was stopped there
   * - r17
     - ``scan_en`` free in every layout stage (commit 0161bf1)
     - global route -151.2 ps (r14 -91.3), routed -82.7 ps (r14 -38.8), and
       the routed repair stopped at -59.7 ps; stopped
   * - r17b
     - the scan enable tree repaired once with ``scan_en`` free after
       placement and then marked do-not-touch (scratch commit, not kept)
     - global route -162.6 ps on the gather; stopped there

Freeing ``scan_en`` early changes the placement and the repairs everywhere,
and both tries came out further from setup than r14, by chance rather than by
any path the change touches. The stages were left as in r14.

The slew stage
--------------

A stage after the ECO (``flow/slew.tcl``, commit 3a12665) reads the extracted
routed design with ``scan_en`` free. Drivers of cell pins over 300 ps take the
SLVT flavour of their cell, which shares its layout, so no wire moves. What is
left gets one repair round against the Liberty limits with 7% in hand, with
the placed cells held and only the changed nets routed again; the round stands
only if it routes clean and loses no slack. Macro pins are left out, since
the fakeram views give them no limit. On r14's final design, 4 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Cell pins over 320 ps
     - Over 300 ps
   * - before
     - +0.4
     - +6.4
     - 23
     - 43
   * - 11 drivers to SLVT
     - +0.4
     - +6.4
     - 3
     - 11
   * - round, 24 nets routed again, 0 router violations
     - +0.4
     - +6.4
     - 0
     - 1

Sign-off of that design, ``signoff run signoff/suriname_tm.toml --only
electrical,slack,routing`` (the result of this stage in the r15 folder)::

  PASS  routing      6 of 6 items passed, 1375 s
  FAIL  electrical   13 of 14 items passed, 1450 s
          fail pending/slew/*: nothing fails under the pending row suriname_tm:electrical:slew/*: remove the row
  PASS  slack        42 of 42 items passed, 1453 s
  figures: wire_length_um=1.1902e+06 period_ns=0.833 setup_slack_ns=0.004976 hold_slack_ns=0.005505

Slew and capacitance pass at every corner in both modes; the one failure was
the open item, which was then removed.

Not fixed
---------

* The repairs still take the scan enable tree apart; the slew stage mends the
  leaves that end over the limit instead. The tree was not made do-not-touch
  in the kept flow, because of r17b.
* The write data pins of the data macros are not held to any limit: a bit of
  the write word is one net from one inverter to the same lane in all four
  banks, and reads up to 850 ps at the far bank (sign-off's extraction,
  ``u_bank3.u_lane2.u_macro/wd_in[36]``). The fakeram views have no slew
  limit, so neither the flow nor sign-off flags it. A real memory would need these nets buffered per bank.
