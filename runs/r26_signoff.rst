r26 to r28: a clean rebuild, review row E8's change, and the ECO level's first whole sign-off
==========================================================================================

r26: make signoff from a clean checkout, stopped
------------------------------------------------

``git clone`` of 85722ae into a new folder beside the locked limits, then
``make signoff THREADS=8 SIGNOFF_FLAGS='--release --record'`` from 07:43 on
2026-12-23. The base level's layout ran from 07:44 to 08:32 (48 minutes to
GDS at 8 threads), and its ``final.def`` has the MD5 of r20's and r23's
(``ed51e101...``): the third rebuild of the same base, byte for byte.

The sign-off command then refused the flags at once: ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``. A
release run and a recording run are two runs; ``make signoff`` takes
``SIGNOFF_FLAGS=--record``, and the release run is made apart, as r23's was.
The recipe went on to the base's own checks and to the ECO level's layout
with the patch of that commit; since the patch was changed next (below), the
run was ended at 08:37 and its ECO level was not built. r26 thus adds no
sign-off figure; it shows again that the base rebuilds byte for byte.

r27: review row E8's change of the patch
----------------------------------------

Commit 82db958. The pair parity is read in cycle 2 beside the pair, through
the descriptors' own 80-way selection by the client of cycle 2; the
enqueue's two parity registers, their read by the client of cycle 1 and the
same-client bypass are gone, and bit 31 takes the fresh cell's bank
selections of an early term and one XOR with the candidate's parity
(specification, Link parity).

* ``make eco-bench``: 12 of 12 runs pass. Five mutants of the changed logic,
  built and run by hand on the patched copy (the wrong candidate's parity
  into bit 31 of A and of B, the kept parity's choice swapped, ``parity_a``
  read for ``parity_b``, the kept parity written as the fresh one): each
  fails ``workload`` and ``link_parity``.
* Patched synthesis: 65,075 cells and 15,636 flops (the earlier patch:
  65,263 and 15,638). Timed at SS with ideal clocks and no wires, bit 31
  reaches the link macros at 614 to 648 ps, against 637 to 647 ps for the
  latest other write data bit of the same bank.
* Layout: ``make eco-layout THREADS=4`` with ``ECO_OUT`` outside the tree and
  the base files of ``build/`` (r20's, byte for byte r23's and r26's) held
  as they were (``make -o``), from 07:56 to 08:53. The flow's defaults:
  whole cones copied, zones from minimum cuts, repair before the route,
  changed nets routed alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - r25 (earlier patch)
     - r27 (E8)
   * - patch
     - 2,267 cells added, 472 swept, 4,334 nets to route
     - 2,082 cells added, 472 swept, 4,137 nets to route
   * - first route of the changed nets
     - 2,232 violations
     - 1,610
   * - after the route stage
     - 1,010, setup -134.9 ps, hold -8.3 ps
     - 1,087, setup -155.9 ps, hold +5.8 ps
   * - final, flow's extraction
     - 826, setup -137.6 ps, hold +11.9 ps, successor loop -22.0 ps
     - 1,002, setup -156.6 ps, hold +5.7 ps, successor loop -21.5 ps
   * - ``--only frozen,goals``
     - 3,204 cells added, 13,190 nets rerouted
     - 2,385 cells added, 10,247 nets rerouted

Of r27's 1,087 violations after the route stage, 1,062 lie at x 200 to
225 um (922 of all on M6), over the whole height of bank 3's macro column.
Its worst path runs from ``u_enqueue.e2_client[2]`` through a decode of the
client that the patch copied with the cone, the parity read and the kept
parity into ``u_descriptors.g_client[52].parity_a_q``. The change removed
the read by the client of cycle 1 and the bypass, but with whole cones
copied every pair parity register still brings a decode of its own, and
those selects cross the macro column as before. Picture:
``runs/r27_eco_buses.png``.

r28: the same change with nets of the layout taken over
-------------------------------------------------------

The same patched netlist and base, ``ECO_PATCH_FLAGS=`` (nets of the layout
that answer the patch's random patterns as the patched ones do are taken
over, 177 of them), 4 threads, from 08:03 to 09:34, stages in separate make
calls:

* patch: 949 cells added, 193 swept, 1,836 nets to route; 2,160 crossings of
  the zone thresholds against r27's 3,421.
* route: 1,158 violations after the first call, then 625, 530 and 440 after
  three rounds, 415 after the mend; setup -127.5 ps, hold +3.8 ps.
* final, flow's extraction: 386 router violations (363 of the 415 after the
  route at x 200 to 225 um), setup -127.7 ps from ``u_enqueue.e2_client[2]``
  through the layout's own decode and the new parity read (cells of regular
  and low Vt) to ``u_bank0``'s link macro ``wd_in``, hold +4.3 ps, successor
  loop -4.4 ps, descriptor read +32.0 ps.
* The project's equivalence check did not decide: on the stitched netlist
  it ended INCONCLUSIVE after the search for a relation between the
  registers used up its share (once without a reset, once with ``rst_n`` and
  ``hresetn`` named, 2,491 s), with no difference found. The whole-cone copy
  of r27, written and checked the same way, was proved EQUIVALENT in about
  5 minutes. Since CI proves the routed netlist of the default flow, the
  take-over stays off by default.

The same check on r28's final netlist (budget 5,400 s) ended INCONCLUSIVE
after about 12 minutes, again finding no relation between the registers. Picture:
``runs/r28_eco_buses.png``.

On r27 the routed netlist (``routed.v``, what CI checks after the ECO
route) was proved EQUIVALENT to the patched RTL with ``scan_en`` held at 0
in about 2 minutes at 4 threads, by the check that ``make eco-equiv-routed``
runs, called with r27's folder.

r27: whole sign-off of the ECO level
------------------------------------

``signoff run signoff/suriname_tm_eco.toml -j 8 -D base=build/flow -D
eco=<r27's folder> --record`` from 09:25 to 10:39, the first sign-off of the
ECO level that ran to its end. Excerpt::

    PASS  placement    4 of 4 items passed, 156 s
    PASS  design       14 of 14 items passed, 188 s
    PASS  structure    7 of 7 items passed, 190 s
    PASS  grid         7 of 7 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 691 s
    PASS  macros       11 of 11 items passed, 757 s
    PASS  crossings    6 of 6 items passed, 806 s
    PASS  parasitics   3 of 3 items passed, 829 s
    OPEN  electrical   7 of 13 items passed, 830 s
    PASS  frozen       7 of 7 items passed, 848 s
    OPEN  slack        41 of 42 items passed, 860 s
    PASS  corners      11 of 11 items passed, 886 s
    OPEN  lvs          6 of 7 items passed, 1382 s
    PASS  rtl          7 of 7 items passed, 2211 s
    OPEN  routing      4 of 29 items passed, 2884 s
    OPEN  drc          3 of 9 items passed, 3225 s
    ERROR sdc          0 of 1 items passed, 4419 s
    ERROR goals        6 of 12 items passed, 0 s
    SIGNOFF FAIL suriname_tm_eco (not signed off): 13 passed; failed: bench,
    coverage, mutants, gatesim, power, ir, clocks, sdc, constrained,
    exceptions, goals; open: routing, drc, lvs, slack, electrical

Figures: 1,130 router violations, 75 DRC markers beyond a stock block's,
251 shorts; setup -126.1 ps at SS (1,955 of 34,397 endpoints, -36.1 ns in
all), +97.9 ps at TT, +160.5 ps at FF; hold met everywhere (worst +1.8 ps,
FF, shift); 27 pins over 320 ps at SS (worst 491.8 ps), none over
capacitance; cells added 2,385, removed 472, none resized or moved; nets
rerouted 10,247; frozen 7 of 7. The ``--record`` figures it wrote to
``runs/signoff.csv`` were not kept, since the level does not pass.

Two faults of the ECO configuration, not of the design, made the failures
outside the pending rows:

* It named the frozen macro models, which lack the link macro's fault table
  of the patched bench, so the bench did not build (``fakeram7_faults`` not
  found), and coverage, mutants, gatesim, power and ir, which rest on it,
  failed with it; the goals that read the bench's figures had none. Mended
  in 92a06f4. ``--only bench,coverage,mutants,gatesim -j 4`` on the same
  layout afterwards: bench 13 of 13 (1 cell per cycle each way, slot
  latency 7 cycles, spread 0), coverage 3 of 3, gatesim 18 of 18, mutants 2
  of 2 (survivors: the tail register's reset and the no-buffer drop, both
  of the frozen RTL and listed in the README).
* It had no ``patience``, so the constraint audit stopped at 60 minutes;
  the base level's takes 6,407 to 8,384 s at patience 4. Mended in ee2b198.

With both settings mended, ``--only bench,power,ir -j 3`` on r27's layout
(11:56 to about 13:00): bench 13 of 13, power 4 of 4 (164.7 mW at TT on the
workload, 134.7 mW of it in the macros, as at the base level's 164.3 mW),
ir 2 of 2 (VDD 2.10%, VSS 2.64%, at most 3%). ``--only
sdc,constrained,exceptions,clocks -j 8`` on r27's layout, 11:41 to about
13:33 (6,722 s): sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3
passed; clocks failed 14 of 16: clock slew at TT in both modes 112.6 ps
(at most 60) at ``u_descriptors.g_client[23].pair_b_q[9]``, 78 of 15,636
clock pins over. That row is in ``signoff/pending``.

Not done
--------

* No ``make signoff`` from a clean checkout ran to its end on both levels in
  this session: r26 stopped at the flag error, and the patch changed after
  it. r27 and r28 ran on r20's base, byte for byte r26's.
* The ECO level's hand-off views: extraction still refuses the router's
  faults.
* The take-over (r28) halves the violations but is not proved; making it
  provable, or a patch that reuses the layout's decode by construction, is
  the next step for the routing row.
