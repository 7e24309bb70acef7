Elche-PNI design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it (R1 to R12). A second review of the
plan added cases S1 to S3. Each row gives the failing case, its severity, the
fix that the design carries, and the test or run that covers it. Bench runs
are named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first block after reset or re-enable adds an uninitialized overlap tail, so 256 phase samples are random.
     - high
     - The tail is taken as zero in the first block after reset and after ENABLE rises, in RTL and model alike.
     - Bench run ``stream`` (enable, disable and re-enable, compared with the model); gate-level runs from random memory contents.
   * - R2
     - The phase buffer has one port, and at R = 10 the Farrow's reads fall on overlap-add write cycles in every block.
     - high
     - Writes have priority. The Farrow reads one word ahead and retries a blocked read in the next cycle.
     - Assertion in ``pni_sram_128x64``; bench runs ``workload`` and ``stream`` compared with the model.
   * - R3
     - A ring read of a sine table while enabled never gets a port and stops the whole ring.
     - high
     - Twiddle and sine accesses get an error response at once while ENABLE is set.
     - Bench run ``ring`` (read of 0x200 at full input rate with a response deadline, then a request for a node further on).
   * - R4
     - A reset of one side breaks the four-phase crossing: an old write lands after the reset, or an old acknowledge answers a new request.
     - high
     - The node ends a transfer with an error when the core status falls. The core acts only while its request is high and drops a waiting access. Each side waits to see the other side low after its own reset.
     - Bench run ``resets`` (each reset at its minimum length in each phase of a transfer, with a deferred mask write and traffic for another node queued).
   * - R5
     - Start-up is undefined: no block is ever requested, and about 2,140 underflows would be counted while block 0 is computed.
     - medium
     - ENABLE rising frees both halves and requests two blocks. The phase noise is zero and nothing is counted until block 0 can be used.
     - Bench run ``workload`` (FIGURE underflows 0).
   * - R6
     - ``ring_in_ready`` can accept packets after ``ring_rst_n`` falls, and they are then wiped.
     - medium
     - Reset synchronizers assert asynchronously, and their output forces the port signals low at once. These four flops stay out of scan.
     - Bench run ``resets`` (ring reset with ``ring_in_valid`` high at each ring clock phase).
   * - R7
     - A synchronous reset does not reach flops behind a closed clock gate.
     - medium
     - The synchronous reset opens every clock gate.
     - Four-state run of the synthesized netlist with idle inputs during reset (``make fourstate``, in CI).
   * - R8
     - Cell count, cell area and outline disagree.
     - medium
     - The outline is derived from the first synthesis with scan flops mapped.
     - First synthesis record; CI floorplan check; sign-off placement figures.
   * - R9
     - 800 ps of logic per stage is about 70 ps too generous.
     - medium
     - Stages are planned to 720 ps, and multiplies of more than about 10 by 10 bits take two stages.
     - Placed timing at the slow corner; sign-off ``--early``.
   * - R10
     - Feeding the drop analysis along every M9 strap hides the drop in the mesh.
     - medium
     - Each rail is fed at bump points on a 50 um pitch, given in the interface specification.
     - Sign-off ``ir`` with the bump feed points: run 06 read 34.7% on VDD and 17.1% on VSS, which led to the derived grid of *Elche-PNI implementation plan* (Power); run 09 read 1.81% and 3.21%; run 11 1.96% and 2.78%.
   * - R11
     - The twiddle table faces west while its readers are east.
     - low
     - Twiddle address and data are registered on both sides of the macro columns, and the window value is formed next to the butterfly.
     - Global-route congestion map; placed slack on the twiddle and stage-9 registers.
   * - R12
     - The margin of about 180 cycles is paid nine times, so the pipeline may grow by at most 20 cycles a stage.
     - low
     - The block length is fixed at 2,450 cycles, with nine spare cycles in every stage.
     - FIGURE block_cycles from the ``workload`` run (limit 2,560).
   * - S1
     - A core reset during a ring read can return zero data with the error bit clear, and a ring reset can change a request word that the core still samples.
     - high
     - The held request and response words are in no reset and are loaded only when a transfer starts or an access ends.
     - Bench run ``resets`` (core reset with ack high, ring reset with a deferred mask write).
   * - S2
     - An asynchronously asserted reset reaches some port registers before a clock edge and not others, so a table write can hit a wrong word.
     - high
     - The asynchronous output only forces ports and crossing signals. Two further flops drive every synchronous reset and clock-gate enable.
     - Sign-off ``crossings`` (the raw reset reaches only the reset synchronizers) and ``slack`` on the reset tree, both passing in runs 06, 09, 10 and 11.
   * - S3
     - The effect of ``sync`` in a cycle without a valid sample is open.
     - medium
     - ``sync`` always takes effect. In a gap the next accepted sample uses PHASE_START and a fraction of zero.
     - Bench run ``stream`` (sync at random times, in gaps too).
