Design review
=============

The architecture was reviewed before design work by reviewers who had no part
in it and were given only the requirements and the architecture. Each finding below
was shown with a concrete failing case. The table gives the case, its
severity, the fix that the specification now carries, and the test or run that
shows it closed. Bench runs are named as ``+test=NAME`` of the top-level
testbench, and model runs as the targets of ``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One client owns consecutive slots with a one-cell queue. The successor
       choice needed the head's select flag, read from 1,024 flags by an
       address that exists only from the start of the same cycle, so the
       successor loop missed the clock at SS.
     - serious
     - The select flag of the address read is taken from the flag array in
       stage 4 and registered, so the loop in stage 5 sees it as a flop
       output. For a forwarded request the flag is read by the address that
       the link macro returns, in the same cycle, as the second one-cycle
       path. The claim rule makes a flag final before it is read, so no
       bypass from the flag write is needed, which the queue model checks.
     - placed timing of both paths out of the link macros at SS; ``workload``
       (one client on all 80 slots, one cell deep); ``model-queue``
   * - R2
     - A request for one client right after one for another. The head read,
       the bypass, the distribution to 40 macros and the macro setup did not
       fit one cycle at SS.
     - serious
     - Stage 3 registers the head address, stage 4 drives it to the macros,
       and the correction is captured straight into the east port registers,
       so the latency stays at 7 cycles.
     - placed timing of the stage-3 and stage-4 paths; ``workload`` latency
       figures
   * - R3
     - After an odd number of register accesses both toggles are 1. A core
       reset cleared only the ``clk`` half of the bridge, so the core replayed
       the last access and a stale acknowledge ended the next one early.
     - serious
     - The ``hclk`` half of the bridge is reset by an ``hclk``-synchronized
       copy of ``rst_n``, so both toggles restart at 0, and transfers end with
       ERROR while that copy is asserted.
     - ``core_reset``; ``model-bridge``
   * - R4
     - A client with a full quota stored and no credit upstream. A core reset
       discarded the cells and no credit ever returned, so the client stalled
       for good.
     - serious
     - The block keeps each client's held credits and returns owed credits
       one per cycle. ``credit_init`` is high during a core reset and the
       upstream clears its counts.
     - ``core_reset``
   * - R5
     - Quotas adding up to 800 at 80 clients. Once 608 cells were stored, a
       cell below its quota found no fresh cell and was dropped with its
       credit, and a small client stalled after a few such drops.
     - serious
     - A cell dropped for want of a buffer leaves its client owed one credit.
       The credit cap of the second review (row S1) removes the drop itself.
     - ``quotas``; ``model-queue``
   * - R6
     - A 50 ps macro clock lead built of buffers at SS is under 30 ps at FF,
       and write-data registers close to the macros missed the 50 ps macro
       hold on about 2,400 pins.
     - minor
     - Macro clock pins are balanced with the register tree or lead it by at
       most 70 ps at SS, the lead is carried in the setup budgets, and hold is
       met by delay cells in the channels.
     - FF hold at the macro pins after the clock tree; cell count after
       repair
   * - R7
     - The locked cell ceiling of 164,000 is above what one ASAP7 level can
       be signed off with on the build machine (about 110,000), so the step
       down of ``NUM_CLIENTS`` would never trigger.
     - minor
     - 110,000 synthesized cells is the point at which ``NUM_CLIENTS`` goes
       below its range. The locked ceiling stays.
     - cell count of the first synthesis in the run records
   * - R8
     - The sign-off analysis added a macro power figure on top of each
       macro's Liberty power, about 192 mW instead of 57 mW.
     - minor
     - No macro power is added. The Liberty power, above this
       specification's 1.5 mW and 0.8 mW, stands, so the reported drop is
       conservative.
     - sign-off power and IR checks; the IR note

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Client 0 holds 608 stored cells. Software moves its quota of 608 to
       client 1, which is paid 608 credits while client 0 drains slowly, and
       after about 256 arrivals client 1's cells find no fresh cell and are
       dropped although they carry valid credits.
     - serious
     - One total of stored cells and held credits is kept over all clients,
       and a credit is issued only while it is below 1024 - 2 x
       ``NUM_CLIENTS`` - 256. At least 256 cells then stay free, which
       always leaves a fresh cell outside the kept cell's bank. Held credits
       are readable per client and in total.
     - ``quotas`` (quota moved between clients); ``model-queue``
   * - S2
     - A quota write has reached the ``clk`` half of the bridge when
       ``hresetn`` falls just before a ``clk`` edge. Clearing the bridge
       asynchronously let the quota and calendar flops, which are outside that
       reset, take a mixture of old and new bits. Simulation shows a whole
       write or none, and timing does not check reset assertion into flops
       outside the reset.
     - serious
     - The bridge is reset by the core reset alone. ``hresetn`` resets only
       the AHB slave, an access in flight completes, and the slave starts no
       new access until its acknowledge has returned.
     - ``fabric_reset``; ``model-bridge``
   * - S3
     - The shim requests a slot in every cycle and reserves a buffer place
       for each. A core reset alone loses the requests in flight and ignores
       new ones, and a shim that frees a place only on a response loses those
       places for good.
     - serious
     - A new east output, ``resp_init``, is high while the core domain is in
       reset. The shim cancels its outstanding requests and sends none until
       it falls.
     - ``core_reset``
   * - S4
     - ``hresetn`` is asynchronous at the pin, so the slave needed a
       synchronized release two ``hclk`` edges after the pin rose, and the
       first transfer that the fabric issued could be missed and still end
       with OKAY.
     - serious
     - ``hresetn`` is specified as asserted and released synchronously to
       ``hclk``. It is timed as an input and the slave takes it as a
       synchronous reset, so the slave takes a transfer in the first cycle
       after the reset ends.
     - ``fabric_reset``; port timing of ``hresetn``
