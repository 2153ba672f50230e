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

Late change
-----------

The link parity of the late change was reviewed in the same way, from the
specification (section Link parity) and the interface description (sections
Link parity flags and Where requests meet) as they stand with it, and from
the frozen RTL that it extends. Each fix below is a change to one of those two
documents unless the row says otherwise. The ``link_parity`` run named below
belongs to the testbench of the ECO level and needs a fault table in the link
macro model like that of the data macros.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One client owns consecutive slots with three cells queued, so stage 4
       takes its address from the link macro (row R1), while a cell of
       another client is in its write cycle with candidate A in the bank
       that stage 4 reads. The candidate choice then comes out of the
       successor loop, and with the change it also selects the kept and
       fresh parities into the 160 pair parity registers and, through the
       same-client bypass, into the enqueue's two pair parity registers. The
       specification says that the loop gains the register inputs at the
       read data pins and nothing else, and its table gives the two
       enqueue registers only their cycle-1 read. This branch of the loop
       held the worst end of the r12 sign-off (a link macro's
       ``rd_out[8]`` to ``u_free_map.free_count[8]``, -1.6 ps).
     - serious
     - The specification (Link parity, Timing and size) no longer says that
       the loop gains nothing else. It names the selects of the kept and
       fresh parities on the candidate choice, into the 160 pair parity
       registers and through the same-client bypass into the enqueue's two,
       and requires both to be driven through one buffer of their own, so
       that the choice gains a single input. The timing table has a row for
       the choice into the enqueue's two registers, two mux levels after it,
       with its slack to be taken on the routed ECO level. The RTL of the
       change still drives both selects from the choice directly.
     - setup at SS in the ECO level's sign-off, with the loop's ends into
       the allocation, the write enables and the pair parity registers
       compared with the base level
   * - E2
     - The change is specified as an ECO of the signed-off layout, with
       slacks from a timing run of r12. No layout is signed off. r13, which
       make rebuilds and the ECO starts from, ends SIGNOFF OPEN with the
       loop at -12.7 ps on 8 ends, starting at ``rd_out[13]`` of bank 0's
       link macro. The r12 sign-off read -1.6 ps, and no run record holds
       the table's -9.8 ps or its other slacks. The ECO puts a register
       input on each of the 20 pointer pins of every link macro, that pin
       included (0.88 ps more transition for 2 fF), and the specification
       gives no rule by which a loop that already fails is accepted.
     - serious
     - The specification (Link parity) names the ECO's starting point as the
       routed base level, which is not signed off, with the loop's -12.7 ps
       from the sign-off of r13. The r12 slacks, which no run record holds,
       are removed. In their place it gives the acceptance rule: at the ECO
       level the loop's worst slack must not fall below the base level's, no
       end that meets timing at the base level may fail, and every other path
       of the table must keep a slack of 0 or more. The table's slacks are
       to be taken on the routed ECO level, whose run record names the run.
     - setup at SS in the ECO level's sign-off, compared with the base
       level's
   * - E3
     - After a core reset, client 0 sends cells X and Y and nothing else
       runs. X is written into bank 0 row 0, and Y into bank 2 row 128,
       candidate A of X's link word, so ``sel[X]`` is 0. Bit 5 of X's word
       flips in the macro, so candidate A reads bank 2 row 160, a free row
       that no cell has used since the reset. The claim of X sets STATUS
       bit 4 and writes row 160 back as the head. The next claim reads row
       160, whose data and link word are unknown (X in the testbench's
       macro models), so ``resp_error``, ``ECC_CORRECTED[2]``,
       ``ECC_UNCORRECTABLE[2]`` and STATUS bits 2 and 6 are unknown. Row 160
       is freed a second time and Y is never freed. Both documents say that
       credits and counters stay as without the error, and the
       specification that every row read has been written since the last
       core reset.
     - serious
     - Both documents now say that the block takes no action on a parity
       error, and their statements that ports, credits and counters stay as
       without the error hold only until a followed candidate flips. The
       specification's statements that every row read has been written
       since the core reset and that every word read carries a valid parity
       hold for normal operation only. The interface (Link parity flags)
       states that after a flip of the followed candidate the dequeue can
       read and free rows that hold no cell of that queue, rows not written
       since the core reset among them, so the responses, credits, counters,
       ``OCCUPANCY``, ``TOTAL`` and every STATUS bit other than 4 + b are not
       specified until the next core reset.
     - to be covered by the testbench run ``link_parity`` of the ECO level
   * - E4
     - Bits 0 and 1 of X's word in E3 flip together. Candidate A then reads
       bank 2 row 131, the word keeps an odd number of ones, no flag is set,
       and the queue is followed to a wrong cell. A write that never reaches
       the macro, or a read of a wrong row, also returns a word with valid
       parity. The specification states the purpose as making a fault in a
       link macro visible to software.
     - minor
     - The specification (Link parity) states the purpose as making visible
       to software a flip of an odd number of bits between the write of a
       word and its capture in the link read register. It names an even
       number of flips, a write that does not reach the macro and a read of
       the wrong row as returning a word with valid parity, which is not
       detected. The design stays as it is, since the late change asks for
       parity over the word alone.
     - to be covered by the testbench run ``link_parity`` of the ECO level
   * - E5
     - The word is read in stage 5, checked in stage 6, and its flag set by
       the edge that puts the response on the east pins. The interface row
       for a link parity error in the cycle in which a write of STATUS
       clears bit 4 + b does not say which of these cycles is the error's.
       Taken as the cycle in which the response is on the pins, a clear that
       takes effect at its end leaves the flag at 0, while the row says that
       it stays set.
     - minor
     - The interface row in Where requests meet now names the flag of bank
       b, set by the edge that puts the failing cell's response on the east
       pins, as set in the cycle in which a write of STATUS clears bit 4 + b.
       The flag then stays set, and a clear that takes effect one cycle
       later leaves it at 0. The register file of the change agrees, since a
       write that clears a flag adds the flags set in its own cycle.
     - to be covered by the testbench run ``link_parity`` of the ECO level,
       with the clear's window placed across the flag's edge
   * - E6
     - No port or register can make a link word with an even number of ones,
       since ``ECC_INJECT`` reaches data bits 0 and 1 only. In the nine
       existing runs a mutant that holds the four flags at 0 therefore
       survives, and software cannot test the flags in a system.
     - minor
     - None in the design, since the late change adds no injection. The
       interface (Link parity flags) states that no port or register can set
       the flags and that only a fault of a link macro does.
     - to be covered by the testbench run ``link_parity`` of the ECO level,
       and the mutants of its sign-off
   * - E7
     - A core reset in mid-traffic while a response is in stage 6, as in six
       of the eight core resets of the ECO level's run ``link_resets``. The
       egress resets only its valid bits, so the first ``clk`` edge of the
       reset clears ``resp_valid`` and loads ``resp_client``, ``resp_sop``,
       ``resp_eop``, ``resp_empty`` and ``resp_data`` of that response. For
       one cycle these are nonzero with ``resp_valid`` low, which the
       interface did not allow. ``resp_init`` is high in that cycle, because
       its synchronizer asserts as soon as ``rst_n`` falls and ``rst_n`` is
       held low for at least two ``hclk`` cycles. The frozen RTL behaves the
       same way.
     - minor
     - The interface (East edge) now states that the port carries no
       response while ``resp_init`` is high. ``resp_valid`` is 0 from the
       second ``clk`` edge after ``rst_n`` falls, the other ``resp_*``
       outputs are not specified, and a response before that edge belongs
       to the reset and is discarded by the shim. Every other ``resp_*``
       output is 0 when ``resp_init`` and ``resp_valid`` are both low. The
       RTL stays as it is, since the shim ignores the port while
       ``resp_init`` is high.
     - ``link_resets`` of the ECO level, which checks ``resp_valid`` while
       ``resp_init`` is high and the other ``resp_*`` outputs whenever
       ``resp_init`` and ``resp_valid`` are low
   * - E8
     - The pair parity read of cycle 1 in the layout of the ECO level. The
       client of cycle 1 comes from the client pin registers in the west
       strip, selects one of 80 pair parity bits for each candidate, and the
       bypass of a cell of the same client ahead of it chooses between that
       bit and the new pair's parity before the enqueue's two parity
       registers, all in one cycle. The specification's timing table gives
       this path only "ends in a register". In the ECO level of r19 it is
       the worst new path at SS (about 200 um from the client registers to
       the enqueue's parity register, setup -277.8 ps after the ECO's
       repair with router violations still in the wires), and the kept and
       fresh parity selects that feed the 160 pair parity registers are
       nets of 41 loads spread over about 240 um of the block's width in the
       ECO placement of this session. The base layout has no room to spare
       on M6 over the upper macro rows, where those nets cross.
     - serious
     - Fixed in the RTL patch and the specification (Link parity, Writing;
       Timing and size): the pair parity is read in cycle 2 beside the pair,
       through the descriptors' own 80-way selection by the client of cycle
       2, and the enqueue's two parity registers, their read in cycle 1 and
       the same-client bypass are gone. Bit 31 takes the fresh cell's bank
       selections of an early term and one XOR with the candidate's parity;
       in the patched synthesis of r27 it reaches the link macros at 614 to
       648 ps at SS with ideal clocks, against 637 to 647 ps for the latest
       other write data bit. The crossings of the link macros' column were
       not cured by it. With whole cones copied (the flow's default), the
       patch still brings a decode of the client of its own to every pair
       parity register, and r27 (the stages run one by one at 4 threads on
       the same base as r25) ended with 1,002 router violations, 1,062 of
       its 1,087 after the route stage at x 200 to 225 um, and setup
       -156.6 ps at SS on the flow's extraction, from
       ``u_enqueue.e2_client[2]`` through that decode and the kept parity
       into ``u_descriptors.g_client[52].parity_a_q``; r25, with the earlier
       patch, had ended with 826 and -137.6 ps. The miss stays in the open
       items of the ECO level.
     - setup at SS in the ECO level's sign-off, on the paths into the pair
       parity registers and the link macros' write data

Quota check on holdings
-----------------------

The quota check that counts what each client holds was reviewed in the same
way, from the specification (sections Free-cell rule and credit cap, Credits,
Dequeue pipeline and Register interface and clock crossing) and the interface
description as they stand with it. The cases were worked in a simulation of
the block's ports on the RTL (``clk`` at 0.833 ns, ``hclk`` at 2.5 ns) and on
the reference model. The check itself held in every case worked: writes at
and around the cap at 80 and 16 clients, a client lowering and raising its
own quota, lowerings that land while credits to the same client are granted
(41 landing times), several clients above lowered quotas, and the example of
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Client 0 owns every slot with ``QUOTA`` 7 and client 1 holds all 601
       credits of its quota, so the quotas add up to the cap. Client 0 gets
       7,000 cells in 8,000 cycles, and with 3 next to 605 it gets 3/8, not
       the one cell per cycle and the q/7 that the throughput paragraph
       gave, because the cap holds a place for 8 cycles.
     - medium
     - The specification (Dequeue pipeline) gives the rate as the least of
       1, q/7 and r/8 for r places left to the client, and one cell per
       cycle at a quota of 8 or more whatever the other clients hold.
     - ``quota_move`` (quota 16 beside a client that holds 592: 5,000 cells
       in 5,000 cycles); the q/7 and r/8 figures are measured in the
       review's simulation only
   * - Q2
     - Clients a and b at 304, a's upstream holds its credits. The change
       of a to 152 is taken, and the raise of b to 456 is refused for as
       long as the upstream holds them. Once it spends them, a's cells stay
       stored while a has no slot, and the raise is refused until slot
       requests take them.
     - medium
     - The specification (Free-cell rule and credit cap) states when a move
       ends, that the first client keeps a slot until then, that held
       credits cannot be taken back, and that software can raise in steps
       up to what fits. Issued credits stay valid by design, so no way to
       take them back is added.
     - ``quotas`` (raises refused while lowered clients' cells wait, the
       same raises taken after the cells leave)
   * - Q3
     - Software repeats a refused raise while the core is reset. The raise
       is taken after the reset, and the loop ends normally with every
       other quota and every calendar entry cleared.
     - low
     - The specification says that a core reset also ends a raise with
       ERROR and clears the quotas and calendars, which software reads back
       before it repeats the raise. No register that records a core reset
       is added by this change.
     - none (documents only)
   * - Q4
     - The reference model sees a claim and a freed cell in the same step,
       so its credit loop is 5 cycles and its place loop 7, against 7 and 8
       in the RTL: one client at quota 3 gets 0.600 cells per cycle in the
       model and 3/7 in the RTL.
     - low
     - None. The bench compares the cells, responses, counters and
       registers that the model predicts, not its timing of credits, so the
       throughput figures stand for the RTL alone.
     - listed as a weakness
