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

Release 1.1 power change
------------------------

The power change of release 1.1 (gated SRAM clocks, gated register groups
and a planned clock tree) was reviewed in the same way before its RTL was
changed. A first review of the power plan found P1 to P4, which the plan
already carries. A reviewer with no part in the change, given the interface
specification and the changed plan, then worked its cases and found Q1 to
Q7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A register gate opened only on loads, reset and ``scan_en`` misses other state changes. With a mask write deferred in stage 1, a ring reset drops the core's synchronized request. The gated staging group gets no edge, keeps the access pending and later performs it with the old address and data.
     - medium
     - A gate's enable is the OR of every condition that changes a register of its group, the synchronized reset of the group's own domain, and ``scan_en``. An assertion on the ungated clock checks that the next state equals the present state while the gate is closed.
     - Bench run ``resets`` (ring reset during a deferred mask write) on the RTL and the final netlist, with the assertions bound in the RTL runs.
   * - P2
     - A gate enable tied to 1 changes no port, so its mutant survives every functional test. An SRAM gate tied open is hidden because ``ce_in`` still decides the access.
     - low
     - An assertion checks that each gate is open only in a cycle with one of its conditions. The duty monitor prints each macro's access duty for comparison with the plan.
     - ``make gate-bad`` (a register gate and an SRAM gate tied open, each caught by its assertion); ``make duty``; the sign-off mutant draws.
   * - P3
     - The power budget closed with no margin, because the bank duty was taken over the transform and not over the 2,560-cycle block period.
     - low
     - Duties over the block period, and a budget that needs at least 2 mW more from the tree and the register gates.
     - Run 12 (measured duties against the plan); sign-off ``power`` with the goal of 82 mW.
   * - P4
     - A skew target above the timing budget's 30 ps gives back what a shorter tree gains in OCV, and hold at FF, the SRAM inputs included, must cover it.
     - low
     - The skew target is 30 ps, with at most 220 ps of insertion delay, both at SS.
     - ``make clock-report`` at SS on the clock tree, global-route and final databases; sign-off setup at SS and hold at FF.
   * - Q1
     - An ``ICGx1`` gate cannot drive an SRAM clock pin. At 27 fF it gives 154 ps of delay and 314 ps of slew at SS, over the macro's 227 ps limit, and 202 ps at TT against the clock slew limit of 60 ps.
     - high
     - The SRAM wrappers use ``ICGx8DC`` (37 ps and 44 ps at SS), within 8 ps of the ``BUFx12`` that fed the pin in 1.0 at every corner.
     - ``make clock-report`` (slew and offset at every SRAM pin at SS, TT and FF); sign-off ``clocks`` and ``electrical``.
   * - Q2
     - One transform gate serves 3,067 registers from the west edge to east of buffer B, so its branch needs a trunk of its own behind the gate and the tree reaches about seven levels, 250 to 290 ps.
     - high
     - Six transform gates on one enable, one for each unit, each at the centre of its registers. A register gate drives only tree buffers. The plan counts the levels of each branch.
     - ``make clock-report`` at clock tree and global route (levels, insertion and skew for each branch).
   * - Q3
     - With about twenty gates, the plan did not say how gated branches are built and balanced. The sign-off command's notes record unlisted gated nets left without a tree and unbalanced branches with a trunk of one's own.
     - medium
     - The tree builder builds and balances every branch with its levels matched. Only the SRAM gates are hung afterwards, each at the level that lands its macro pin nearest its registers' mean.
     - ``make clock-report`` for each gate branch; the 30 ps skew target.
   * - Q4
     - Nothing guards the rule that every reader registers ``rd_out`` only in the cycle after its access. The four-state run never reads an SRAM, and once the clock is gated no idle edge reaches the model, so a reader that captured late would pass every run.
     - medium
     - A run on a copy of the RTL with every SRAM gate's test enable tied high, so that the macros see every edge and the model's unknown word on idle edges, as in 1.0. All five bench runs must pass there.
     - ``make sram-free-run``.
   * - Q5
     - The plan's clock and reset section said that the synchronized reset opens every gate, while the SRAM gates take only the access.
     - low
     - The section says that an SRAM gate opens only on an access and on ``scan_en``.
     - This review.
   * - Q6
     - The ring node's capture registers cannot pay for a gate. At 50 MHz a register draws about 0.08 uW, so all 105 ring flops could save under 10 uW, while each gate adds a reset case, a scan case and a branch.
     - low
     - No gate on ``ring_clk``.
     - Run 12 (ring node 9 uW in all).
   * - Q7
     - The 1.0 tree figures had two sources (45.5 ps of skew at sign-off, 84.2 ps in the clock report), and the stage of each measurement was not named.
     - low
     - The plan names run 11's sign-off figures as the baseline and the stage of each measurement.
     - This review.

Checked and found sound: the budget arithmetic (2 x 1.345 pJ at 1.06 GHz,
duties over 2,560 cycles, 21.8 mW saved, about 2 uW for each gate), that
every reader captures ``rd_out`` only after an access, the gate enable's
setup and hold, the register-gate rule through each reset, ENABLE, ``sync``
and block boundary, scan with every gate open, and the leaf fanout
arithmetic against the buffer's table.

Release 1.2 base re-spin
------------------------

The base re-spin of release 1.2 (spare cells and the third approach to the
clock tree targets) was reviewed in the same way, by one reviewer with no
part in it, given only the requirements and the plan. Its cases are
numbered S1 to S5 within this section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Moving the gates to the leaves removes the gate depth but not the builder's own spread among its leaves, 47 ps for the free registers alone in run 13. An ``ICGx5`` clone at a full leaf (49.0 ps at SS) lands 8 ps after a ``BUFx12`` free leaf (40.9 ps), and a leftover clone leaf of 8 registers 16 ps before, so skew stays near 47 ps against 30 ps.
     - medium
     - Equal leaves within a group, clone and free-leaf drivers matched at the leaf load, and a measured step after the build that slows early leaf drivers. The trial matched ``ICGx8DC`` clones and ``BUFx12f`` free leaves within 1 ps at a full leaf (38 and 37 ps at SS).
     - ``make clock-report`` at SS on the clock tree and global-route databases of run 19, per leaf driver kind, and on the final database of run 20. The skew target is missed (77.6 ps in run 19, trial 6): the trunk, not the leaf drivers, spreads the leaves.
   * - S2
     - The insertion estimate of 170 to 200 ps left out the 60 ps from the pin to the first tap and took the clone's leaf stage at 40 ps, not 49. Counted in full it is 200 to 270 ps, about 225 ps, so 220 ps is missed or met with no margin.
     - medium
     - The plan counts the tap and asks for a trunk of at most three levels below it, with stronger buffers or higher fanout on its upper levels. The trial used two levels, ``BUFx24`` and ``BUFx16f``, below a ``BUFx24`` at the pin.
     - ``make clock-report`` insertion at SS with the tree's levels, run 19 (226.5 ps at clock tree synthesis in trial 6) and the final database of run 20.
   * - S3
     - Fewer, larger leaves for a late enable break the clock slew limit: an ``ICGx5`` clone at 60 registers (38 fF) gives 62.4 ps at TT against the sign-off's 60 ps. ``ICGx8DC`` meets the slew but needs 85 to 100 ps of enable setup.
     - low
     - Leaves stay at 30 registers or fewer. The enable table in the plan gives each group's gating-check slack at SS.
     - Clock pin slew at TT and the enable table, run 19 (``make clock-report``).
   * - S4
     - A regular grid of 26 clusters that drops points on macros cannot keep every register within 25 um: a channel register beside buffer B's pins is 33 um from the nearest cluster.
     - low
     - Clusters are placed as a greedy cover on free rows, never dropped, plus one cluster beside each of four busy units: 29 clusters and 638 cells, the farthest register 24.19 um from a cluster.
     - ``make spare-report`` on the placed and final databases, with the largest register-to-cluster distance (``make check`` and ``make signoff``), and its faulty copies in ``make check-selftest``.
   * - S5
     - The placed-database scan check fails on any flop outside a chain but the four synchronizer flops, so 58 unchained spare flops would fail CI on every landing.
     - low
     - Spare flops are the second exception to full scan, accepted only as ``spare_*`` flops with D, SI and SE on a TIELO.
     - ``chain_membership`` in ``make check-floorplan``, seen failing on a spare flop with D on a logic net in ``make check-selftest``; scan shift through all chains on the final netlist (``make signoff``).

The change itself was then reviewed in the same way by a second reviewer
with no part in it, given the requirements, the plan and the change. Its
cases are numbered C1 to C10.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The spare flops made the 1.1 tree worse: on run 18's placement the free branch grew by 56 far-flung sinks and the tree read 285.0 ps and 72.3 ps against run 16's 268.2 ps and 62.2 ps at clock tree synthesis.
     - high
     - Release 1.2 builds the leaf tree, in which the spare flops are clustered with the free registers.
     - Run 18 (1.1 tree with spares) and run 19 (leaf tree on the same placement), ``make clock-report``.
   * - C2
     - Leaves are cut by count, so one far register splits its neighbours into leaves of 16, 8, 4, 2 and 1, and a small leaf's driver runs up to 13 ps early.
     - medium
     - A leaf of under ten registers joins the nearest leaf of its group that keeps the limits. Leaves of scattered registers stay small. Open in part.
     - ``clock leaves`` lines of the clock tree log; ``make clock-report`` per leaf driver kind (run 19, trial 6).
   * - C3
     - The two-level trunk alone spreads its leaf driver inputs by 48 ps, because groups are equal by count while an ``ICGx8DC`` pin is 5.75 fF and a ``BUFx12f`` 2.26 fF, so 30 ps of skew can't be reached.
     - medium
     - The last trunk level is sized to even out its arrivals (37 ps left in trial 6). Grouping by load, a third level and delay cells on early trunk nets are not done. Open.
     - ``clock balance`` line of the clock tree log; ``make clock-report`` skew.
   * - C4
     - The clone enables reach the repair after the tree unbuffered, and two groups keep under 3 ps of enable setup at SS.
     - medium
     - The flow's repair after the tree buffers them. The plan's enable table lists each group. Open as a margin.
     - Enable table (``make clock-report``, run 19); sign-off setup at SS on every gate's enable.
   * - C5
     - SRAM clock pins landed 49 ps early to 73 ps late against their registers, and hold at an SRAM input missed by 22 ps. The parent-gate clones of SRAM gates are not in the enable table.
     - medium
     - Each SRAM gate is tapped again by its measured offset for three rounds. The parent clones stay out of the table. Open in part.
     - ``make clock-report`` SRAM lines with input hold at FF (run 19, trial 6: at least +10.0 ps); sign-off hold.
   * - C6
     - The plan still described the 1.1 tree while the flow built the leaf tree, and a switched-off step stayed in the flow.
     - medium
     - The plan gains the Release 1.2 tree section. The leaf rounds step stays, off, with the trial that showed why.
     - This review; run 19, trial 2.
   * - C7
     - The spare report passed a database with a busy-unit cluster deleted, a spare flop on a gated clock and a tie net without dont_touch.
     - low
     - The report requires the four busy-unit clusters, an ungated clock for every spare flop and dont_touch on every tie net.
     - ``make check-selftest`` (a spare flop clocked from a gate must fail ``clocks``).
   * - C8
     - After a metal-only change, one open row for the used spares would waive the report's items for every unused spare.
     - low
     - The spare report reads the change's used spares from a list (``SPARE_USED``), requires each to be wired in, and judges every other spare as before.
     - ``make check-selftest``: with a list that names one rewired NOR and one spare still tied, the report fails ``used`` and passes ``tied`` and ``unread``.
   * - C9
     - The read-back of the views' spare list is never seen failing in a test.
     - low
     - ``make views-bad`` feeds the read-back a spare list with one spare moved by 1 um, one dropped and one line unreadable.
     - ``make views-bad`` on run 20's views: the faulty spare list was refused.
   * - C10
     - The report chose the ring clock's cluster again from legalized places, so a 2 um shift could flip it and fail a good database.
     - low
     - The report takes the one cluster whose flops are on ``ring_clk`` and requires it within 25 um of the ring node.
     - ``make spare-report`` on runs 19 and 20.
