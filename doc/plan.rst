Elche-PNI implementation plan
=============================

Elche-PNI adds a programmable phase-noise profile, a frequency offset, IQ
gain and phase imbalance and a DC offset to one transmit channel of the
vector signal generator. It sits between the waveform engine (west) and the
DAC interface (east), takes one 16-bit I and Q sample per clock and returns
one per clock at a fixed latency. The block is implemented flat, as one level
named ``elche_pni``, on ASAP7 at 943 ps (1.06 GHz) at the SS corner (0.63 V,
100 C), with hold also closed at FF.

The ports, registers, arithmetic and cycle timing are specified in *Elche-PNI
interface*. The memories are laid out in *Elche-PNI memory map*. This page
covers how the block is built: units, schedule, clocking and resets, the
floorplan, the power plan, and the sizes and margins behind them.

Data flow
---------

The phase noise is made in the frequency domain. The noise unit forms 512
complex Gaussian bins a block and scales each by its 16-bit mask magnitude.
A 512-point inverse transform with one radix-2 butterfly runs between two
ping-pong buffers. The window and overlap-add stage applies a periodic Hann
window and writes 256 new phase samples a block to the phase buffer. The
Farrow interpolator raises the phase to the sample rate, the oscillator adds
it to the frequency-offset accumulator and looks up sine and cosine, and the
rotator, the 2x2 matrix and the DC offset follow.

Units
-----

==================  =====================================================
Module              Function
==================  =====================================================
``elche_pni``       Top: ports, SRAM instances, port muxes
``pni_pkg``         Figures, register addresses, reset values
``pni_ring_node``   Ring packets, forwarding, the ring side of the crossing
``pni_regs``        Core side of the crossing, registers, table accesses
``pni_noise``       LFSRs, Gaussian sums, mask scaling, mask reads
``pni_xform_ctrl``  Stage sequencer, addresses, block requests and counts
``pni_butterfly``   Radix-2 butterfly, twiddle fold, rounding, saturation
``pni_xbuf``        Four 128x64 banks, bank map, registered read mux
``pni_ola``         Window, overlap-add, tail and phase-buffer writes
``pni_farrow``      Position, phase-buffer reads, cubic interpolation
``pni_nco``         Accumulator, sync, sine lookup with correction
``pni_rotator``     Complex multiplier
``pni_iq_corr``     2x2 matrix, DC offset, output saturation
``pni_sram_*``      SRAM wrappers
``pni_clock_gate``  Integrated clock gate with scan enable
``pni_sync``        Two-flop synchronizer
``pni_reset_sync``  Reset synchronizer with a synchronous reset output
==================  =====================================================

Transform schedule
------------------

The transform is decimation in frequency. Stage 1 combines bins k and
k + 256 straight from the noise unit and writes buffer A. Stages 2 to 8
alternate A to B and B to A, so stage 8 leaves the data in B. Stage 9 has a
unit twiddle, reads B and hands both results to the overlap-add unit. Each
stage issues 256 butterflies, one a cycle, and then drains the butterfly
pipeline before the next stage reads its results. The drain gaps are padded
so that every block takes exactly ``BLOCK_CYCLES`` = 2450 cycles from its
first mask read to its last phase-buffer write. The limit is 2,560, so the
margin is 110 cycles.

Word i of a buffer lives in bank {i[8], parity(i[8:0])} at row i[7:1]. The
two operands of a butterfly differ in one address bit and so in the parity,
and lie in different banks. Each cycle a stage reads two banks of one buffer
and writes two of the other, so no bank sees two accesses in one cycle.

The mask is read only in stage 1, two bins a word. Butterflies 2t and 2t + 1
need words t and t + 128, which the noise unit reads on alternate cycles,
holding one in a staging register. A ring access to the mask waits for a
cycle outside stage 1, which is at most 256 cycles away.

Phase buffer hand-off
---------------------

The Farrow releases a half once its window has moved past the block in it,
and the released half is requested for the block after next. At R = 10 and
full input rate the first sample of that block is needed 253 phase samples,
about 2,530 cycles, after the release. The block starts ``START_DELAY`` = 2
cycles after the request, ends 2,449 cycles after that and can be used
``USABLE_DELAY`` = 8 cycles later, 2,460 cycles after the release. That
leaves about 70 cycles at R = 10, so ``BLOCK_CYCLES`` must stay under about
2,520. At start-up the two blocks requested when ENABLE rises are ready at
2,460 and 4,910 cycles, and block 1 is first needed at about 5,000.

Overlap-add writes to the phase buffer take the port whenever they need it.
The Farrow reads one word ahead and retries a read that meets a write in the
next cycle. Writes come at most every fourth cycle, so a read waits at most
one cycle and no output is delayed.

Clocks and resets
-----------------

====================  ==========  ===========  ===========================
Clock                 Mode func   Mode shift   Notes
====================  ==========  ===========  ===========================
``clk``               943 ps      10 ns        Core, enters at north centre
``ring_clk``          20 ns       10 ns        Asynchronous to ``clk``
====================  ==========  ===========  ===========================

The two clocks meet only at the ring crossing. The request word crosses as
held data qualified by a two-flop synchronized request, and the response
returns the same way under the acknowledge. Each crossing path is bounded by
a maximum delay of one destination period, without clock latency, so that the
held data is stable before its qualifier arrives.

Each reset enters through ``pni_reset_sync``. Two flops assert
asynchronously and release on the clock. Their output forces the ports
``ring_in_ready``, ``ring_out_valid`` and ``iq_out_valid``, and the crossing
signals ``req``, ``ack`` and ``alive``, low at once. Two more flops sample it
and drive the synchronous reset of every other flop and the enable of every
clock gate in front of registers. An SRAM gate opens only on an access and
on ``scan_en``, because a macro holds no state that a reset must clear. No timing path therefore starts at a reset pin except into the
reset synchronizers, and a reset that falls just before a clock edge cannot
clear some bits of a memory's port registers and not others.

Scan
----

Scan is full and muxed-D, with ``scan_en`` as the only test input. The flow
replaces every flop but the four reset-synchronizer flops with ``SDFH``
cells and stitches 20 chains by placement: chains 0 to 18 on ``clk`` and
chain 19 on ``ring_clk``. No chain exceeds 500 flops or mixes clocks, and no
chain ends on a synchronizer's first stage. An AND gate with ``scan_en``
drives each ``scan_out``, so the outputs stay low in functional mode. Clock
gates take ``scan_en`` on their test enable.

The first flop of a chain takes a scan input and the last drives a scan
output, so sign-off holds them to the port register skew. Each chain
therefore begins and ends on the free (ungated) flops nearest its two ends,
which the tree puts on free leaves. A strip of only gated flops takes the
nearest free flops of another chain: chain 4 lies in the butterfly, whose
registers are all gated.

Floorplan
---------

The die is a 2:1 rectangle, wide along the data flow, with an area of
(standard-cell area at synthesis with scan flops mapped + 5,016 um2 of
macros) / 0.56.

::

   north: clk rst_n ring_* sync
   +-------+----+------+-------------+------+------+----------+----+---------+
   |       | M  |  A0  |             |  B0  | ring |          | S  |         |
   | noise | A  |  A1  |  butterfly  |  B1  | regs | overlap- | I  | rotator |
   | unit  | S  |  A2  |  xform ctrl |  B2  |------|  add,    | N  | matrix  |
   | IQ in | K  |  A3  |  bank muxes |  B3  | OBph | Farrow,  | E  | DC      |
   | regs  | TW |      |             |      | OBtl | NCO      |    | IQ out  |
   +-------+----+------+-------------+------+------+----------+----+---------+
     west                                                              east

The mask and twiddle tables share one column with their pins facing west to
the noise unit. Buffer A (mirrored, pins east) and buffer B (pins west) face
the butterfly channel, so all bank traffic stays there. The output buffers
sit back to back with B, pins east, and the sine tables face west to the
oscillator. Buses that cross a macro column are registered on both sides and
carried over the macros on M5 to M7. Macros keep a row clear of the core edge
or abut it, and slivers too narrow for taps are blocked. The macros of a
column stand two rows apart, so that the lowest pin of each, on its bottom
edge, can be reached without breaking M4 spacing to the macro below.

Clock tree
----------

The core clock enters at the ``clk`` pin in the centre of the north edge, at
(111.7, 111.2) um, and the ring clock at ``ring_clk``, 28 um west of it. Both
trees use one buffer, ``BUFx12_ASAP7_75t_L``, and route on M4 to M7. The flow
builds them with the tool's tree builder. A script then hangs the SRAMs and
the port registers on the tree, so that each is clocked with the registers it
exchanges data with.

Structure
~~~~~~~~~

This and the next three sections describe release 1.0's tree. Release
1.1 builds its tree another way, described under *Release 1.1 tree*.

From the ``clk`` pin the tree splits in two. One branch drives the three clock
gates, which sit behind ``pni_clock_gate`` and are opened by the synchronized
reset and by ``scan_en``. The other drives every register that no gate
controls. Each gate drives a tree of its own. The tree builder balances the
branches with delay buffers ahead of the free branch and the gates.

=================================  ==============================  =========  ==========
Branch                             Registers                       Gate at    Registers
                                                                   level      at level
=================================  ==============================  =========  ==========
Free                               2,400 in the other units        n/a        9
``u_xform_clock_gate``             953 noise, 894 butterfly,       2          8
                                   640 overlap-add, 116 transform
                                   control, 116 in each transform
                                   buffer
``u_farrow.u_clock_gate``          1,055 Farrow                    4          9
``u_nco.u_clock_gate``             509 oscillator                  5          9
``ring_clk``                       105 ring node                   n/a        2
=================================  ==============================  =========  ==========

A level is a buffer or a gate between the pin and the register. The 32 port
registers that have buffers of their own (below) sit at level 7. The ``clk`` tree holds 758
buffers and 586 dummy loads, inverters that the tree builder adds to even out
the load of its leaf nets. The ``ring_clk`` tree holds 9 buffers.

SRAM clock pins
~~~~~~~~~~~~~~~

The tree builder would give the fourteen SRAMs a tree of their own and
balance it against the registers, so ``flow/pre_cts.tcl`` takes the SRAM
clock pins off their net before the build. After it, ``flow/post_cts.tcl``
hangs each pin on the register tree through a buffer of its own, placed
beside the pin. That buffer is fed from the net above the leaf buffer
nearest the pin, or from the net one level higher, whichever brings the pin
nearest the mean arrival of the registers that feed and capture the SRAM
(those within four cells of its pins). Most SRAM pins end up at level 8.

Port registers
~~~~~~~~~~~~~~

The registers behind the IQ and sync ports lie at the west and east edges,
where the leaves of the free branch are late. The first and last flops of
each ``clk`` chain count as port registers too. Sign-off counts 87 in the
func mode, where ``scan_out`` is held at 0: the IQ and sync registers and
the first flop of each chain. ``flow/post_cts.tcl`` moves each
group of such registers on one leaf more than 15 ps from the mean onto a
buffer of its own at the group's centre. The buffer is fed one, two or three
levels above the leaf, whichever lands nearest the mean, and a group stays on
its leaf when no level gains 5 ps. Eight groups of 1 to 9 registers are
moved, all fed from the net below the second buffer of the free branch's own
tree.

Targets and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You measure the tree with ``make clock-report`` (``CLOCK_STAGE`` names the
saved stage, ``6_final`` by default). It extracts the routed parasitics,
reads ``constraints/func.sdc`` and reports, at the slow, typical and fast
corners, the arrival at every register clock pin, midway between early and
late as the port budgets take it. Insertion delay is the mean of those
arrivals, and skew is the largest less the least. The figures below come from
the final database built with the flow of commit 44955b1.

=======================================  ===========  =========  =========  =========
Figure                                   Target       SS         TT         FF
=======================================  ===========  =========  =========  =========
``clk`` insertion delay (mean)           300 ps       314.1 ps   230.4 ps   184.2 ps
``clk`` skew, all registers              30 ps        84.2 ps    66.0 ps    61.0 ps
Skew, free branch                        30 ps        84.2 ps    61.7 ps    56.0 ps
Skew, ``u_xform_clock_gate``             30 ps        25.6 ps    23.8 ps    23.2 ps
Skew, ``u_farrow.u_clock_gate``          30 ps        17.3 ps    14.9 ps    14.2 ps
Skew, ``u_nco.u_clock_gate``             30 ps        15.0 ps    13.1 ps    12.1 ps
Port registers from the mean             47 ps        -26.7 ps   -12.1 ps   -3.9 ps
SRAM clock pins from the mean            30 ps        +18.3 ps   +16.6 ps   +15.3 ps
``ring_clk`` insertion delay, skew       none         81.6 ps,   58.6 ps,   45.8 ps,
                                                      2.9 ps     2.8 ps     2.8 ps
=======================================  ===========  =========  =========  =========

The 30 ps of skew is the timing budget's figure, and it holds for the SRAM
pins too. The 47 ps (5% of the period) is the specification's limit on the
port registers. The target of 300 ps of insertion delay is what the sign-off
command's notes on closing (section asap7, at 20,000 cells and more) give
for a ``BUFx12`` tree with LVT cells and M5 wire estimates at 52,000 cells.
The stock tree reached up to 480 ps there. SRAM pins and port registers are
given as the worst offset of any of them (the SRAM figure is
``u_obuf_tail``).

The gated branches meet their targets. The free branch does not. Its
earliest registers are the port groups, which routing left 22 to 27 ps ahead
of the mean at SS, and its latest are the rotator's delay line at the east
edge, 57 ps behind it. Run 06 had 312 ps of insertion delay and 58 ps of
skew, which is large for a core 218 um wide. This tree gives the same
insertion delay and more skew. Its depth sets the insertion delay: the three
delay buffers that balance the free branch against the gates, and five
levels of the free branch's own tree, at 20 to 35 ps a level at SS. Setup
closes with the skew included (+16.5 ps at SS), and hold repair takes up the
spread, but a shallower free branch would save both the hold buffers and the
delay. The timer's own ``report_clock_skew`` pairs registers with a clock
gate's enable check, so it is not used for these figures.

Release 1.1 tree
~~~~~~~~~~~~~~~~

The 1.0 tree clusters about 11 registers on a leaf, which is what the
buffer's default capacitance limit allows, and then evens out the leaves
with 586 dummy loads. Its 758 buffers and their wires draw 9.0 mW of the
workload's 103.2 mW. The 1.1 tree is planned instead.

Leaf fanout is set from ``BUFx12``'s drive at the clock slew target. At SS
the buffer reaches 56 ps of output slew at 46 fF and 32 ps at 23 fF. A
register's clock pin is 0.46 fF, and at the core's density of about 0.35
registers per um2 each register adds about 1.2 um of leaf wire at
0.145 fF/um, so about 0.63 fF a register. A leaf load of 40 fF (about 50 ps
at SS, and near 35 ps at TT against the sign-off limit of 60 ps at typical)
would allow about 60 registers. The tree takes 30 within 25 um, which
leaves room for leaf wire that runs longer than the estimate and for the
slew that the wire resistance adds.

Every gate sits at the centre of the registers it drives, and each SRAM
gate beside its macro's clock pin. The transform's registers run from the
noise unit at the west edge to the overlap-add unit east of buffer B, so
the 1.0 transform gate is split into six gates on one enable, one for each
unit. No gate sits below another: a group gate inside a gated unit takes
the ungated clock and the unit gate's enable ANDed with its own, which
gives the same edges. A register gate (``ICGx1``) drives a tree of its
own. An SRAM gate drives the 25 fF macro clock pin directly, so it is
``ICGx8DC``, which gives 37 ps of delay and 44 ps of slew there at SS,
within 8 ps of the ``BUFx12`` that fed the pin in 1.0. ``ICGx1`` would give
154 ps and 314 ps, over the macro's own slew limit.

The flow builds the tree in four steps:

1. ``flow/pre_cts.tcl`` puts a ``BUFx12`` at each clock pin, so that the
   port's driver (``BUFx2`` in the constraints) sees a few femtofarads,
   places the gates, and takes the SRAM gates off the tree.
2. The tree builder builds each clock net on its own
   (``-no_insertion_delay``), with no dummy loads and no balancing between
   nets. Each gate then hangs at the depth of a leaf, and its registers
   arrive a gate and a subtree, 100 to 150 ps, after the free registers.
3. ``flow/clock_balance.tcl`` moves each gate up its tree to the net whose
   arrival, plus the gate and its subtree, lands the gate's registers
   nearest the free registers' mean. A net within 15 um feeds the gate
   directly and a farther one through a buffer of its own at the net's
   driver, so that the tree above sees one more input and not a long
   wire. Even from the root, the gated registers land after the free ones,
   so the free branch is delayed by buffers between the root and its first
   buffer, by the median excess of the gates, and the gates are placed
   again.
4. The SRAM gates are hung last, each so that its macro pin lands nearest
   the mean of the registers that feed and capture the macro.

The targets, measured by ``make clock-report`` at SS on the clock tree and
global-route databases while the tree is judged, and on the final database
for the record, are at most 220 ps of insertion delay and at most 30 ps of
skew, the timing budget's figure. Run 11 gave 313.9 ps and 45.5 ps at
sign-off (its ``clock_latency_ns`` and ``clock_skew_ns``), and the
clock-report table above, from an earlier database of the same flow, gives
314.1 ps and 84.2 ps. Skew costs every path in full, while less insertion
delay only takes OCV off paths whose registers share little of the tree,
so skew is never traded for insertion delay. Hold at FF, the SRAM inputs'
50 ps included, must cover whatever skew remains.

Release 1.1 gives 248.0 ps of insertion delay and 50.4 ps of skew at
sign-off (run 16), against 313.9 ps and 45.5 ps in 1.0, with 410 buffers,
27 gates and no dummy load against 757 buffers and 583 dummy loads. Both
targets are missed. The record of run 13 gives the causes: a gate and its
three-level subtree take about 260 ps even from the root, and the free
branch spreads by 47 ps of its own. Hold at FF (+5.2 ps, the SRAM inputs
included) covers the skew that remains.

Release 1.2 tree
~~~~~~~~~~~~~~~~

In 1.1 each gate drives a subtree of three ``BUFx12`` levels, so a gated
register lands a tap, a gate and that subtree after the pin. Release 1.2
moves every gate to the leaves. ``flow/clock_leaves.tcl`` splits each gated
group's registers into leaves of at most 30 within 25 um, cut across the
longer side of their box so that the leaves of a group stay equal, and
joins a leaf of under ten registers to the nearest leaf of its group that
keeps both limits. Each leaf gets a clone of the group's gate at its
centre, on the gate's enable, ``scan_en`` and clock. The free registers of
each clock, the spare flops among them, are split the same way under a
``BUFx12f`` each. Thirteen of the 29 spare clusters lie in gated regions,
up to 82 um from the nearest free register, so their two flops can make a
leaf of their own rather than stretch a free leaf past the slew limit. The
RTL keeps one gate per group and its two assertions, and the clones are the
flow's.

Clone and free-leaf drivers must match at the leaf load. At a full leaf
(19 fF), the kit's tables put an ``ICGx8DC`` clone and a ``BUFx12f`` within
1.4 ps of each other at SS, TT and FF, where an ``ICGx5`` lands 8 ps after
a ``BUFx12`` (review case S1). The ``ICGx8DC`` needs 85 to 100 ps of enable
setup against 52 to 60 ps for the ``ICGx5``, and its clock pin is 5.75 fF
against 2.13 fF, which the trunk pays for.

``flow/clock_trunk.tcl`` puts a ``BUFx24`` at the clock pin and builds a
trunk of two levels over the leaf drivers of ``clk``: ``BUFx16f`` buffers
at the centres of groups of 16 leaf drivers, and ``BUFx24`` buffers over
groups of five of those. That is two levels below the tap, one fewer than
the three that the insertion estimate allows. A driver whose group centre
falls on a macro steps out to the nearer side of the macros that abut
across its row. A trunk buffer also keeps one via stack of each supply
between itself and the end of its row segment, at a macro or the core's
side: at a row end the rails are fed from one side, and a ``BUFx24`` there
read 3.06% of VSS drop in run 21. The stacks lie under the M9 straps, so
the step is 0.8 to 4.1 um. A fixed 5.6 um step, as in run 24, moved the
trunk buffers further off their group centres, and on the same placement
widened the free leaves' spread at the clock tree stage from 29.6 to
42.5 ps (run 26). The tree builder builds only
the ring clock's four leaves. After the build, ``flow/clock_balance.tcl``
sizes each buffer of the last trunk level (``BUFx24`` down to ``BUFx10``)
so that its leaf drivers' inputs land nearest the level's median, hangs each
SRAM gate from the trunk, and can step early leaves slower by a smaller
driver or delay buffers. That last step did not settle in trial (run 19,
trial 2) and is off.

An SRAM gate below a register gate gets a clone of that gate of its own
beside it, so that it can be fed from the trunk like the gates on the free
clock. A far tap feeds its gate through a buffer of its own, whose long
wire the tap's estimate leaves out, so each gate is tapped again for three
rounds, its wanted arrival corrected each time by the offset measured at
its macro pin.

The enable of every group must settle before the clock edge at each clone's
latch. The table gives the groups of the leaf tree of run 19, trial 6, from
``make clock-report`` on its clock tree database after the flow's repair.
Leaves never grow past 30 registers to spare clones. The farrow word and
register control groups leave under 3 ps at this stage. Where an enable
misses, the plan's remedy is to duplicate its last register by region.

=================================  ======  ===============  =========  =============  ============
Enable                             Clones  Spread (um)      Registers  Buffer levels  Setup at SS
=================================  ======  ===============  =========  =============  ============
``u_farrow.clock_enable``          34      78 x 82          849        1              +7.2 ps
``u_farrow.u_word_clock_gate``     8       18 x 32          206        0              +1.3 ps
``u_nco.clock_enable``             20      51 x 67          509        0              +32.8 ps
``u_noise.u_stage1_clock_gate``    23      90 x 39          568        0              +101.0 ps
``u_ola.u_stage9_clock_gate``      6       11 x 44          159        1              +165.2 ps
``u_regs.access_clock_enable``     5       9 x 23           128        0              +204.4 ps
``u_regs.control_clock_enable``    9       74 x 10          219        1              +2.4 ps
``u_noise.unit_clock_enable``      86      122 x 100        2,108      0              +35.5 ps
=================================  ======  ===============  =========  =============  ============

The transform enable drives 86 clones over the whole transform, which the
flow's repair buffers. The SRAM parent clones are not in the table, and
their enable setup is checked by the sign-off only.

The targets are those of 1.1, judged with ``make clock-report`` at SS on
the clock tree and global-route databases. On run 18's placement the 1.1
tree gives 285.0 ps and 72.3 ps at clock tree synthesis, and the leaf tree
of trial 6 226.5 ps and 77.6 ps, with the free leaves within 29.8 ps of
each other and the clone leaves within 77.6 ps. Neither target is met. The
skew is set by the trunk: its leaf driver inputs spread by 37 ps after
sizing, because the groups are equal by count and not by load or wire, and
a few leaves stay small where registers are scattered. Release 1.2 builds
the leaf tree, because on the same placement it cuts the insertion delay by
58 ps at about the same skew, and its timing after the repairs at the clock
tree and global-route stages is no worse (run 19).

In the release build (run 27) the leaf tree reads, at SS, 235.2 ps of mean
insertion and 75.7 ps of skew at the clock tree stage (free leaves within
29.6 ps), 241.8 ps and 79.4 ps at global route (free leaves within
28.9 ps), and on the final database, extracted, 217.6 ps and 73.4 ps
(free leaves within 34.1 ps; 80.0 ps of skew at FF in the sign-off's clock
check). The insertion target is met; the skew target stays open. The skew
is set by the trunk's own spread: its last level's leaf inputs land 201.8
to 238.7 ps after the pin at the clock tree stage, and the clone leaves of
the butterfly strip, the most crowded part of the block, arrive last. The
tree has 125 buffers (13 ``BUFx24``, 2 ``BUFx16f``, 92 ``BUFx12f``,
14 ``BUFx12``, 4 ``BUFx10``), 213 clock gates with the clones, no dummy
load, and every register at level 4, against release 1.1's 398 ``BUFx12``,
27 gates and levels 7 to 9.

Power
-----

Signals route on M1 to M7 and the supply mesh uses M8 and M9. Via stacks
through M3 to M7, with their landing pads, are the only supply shapes on the
signal layers. This section derives the grid from the current that it must
carry, the kit's resistances and the bump feed, and gives the budget that
each part of the path may take. The limit is 3% of 0.7 V, 21 mV, on each
rail. ``flow/pdn.tcl`` and ``flow/pdn_mesh.tcl`` build the grid, and ``make
drop`` judges a grid on a placed database before routing (see *Drop
analysis* below).

Current
~~~~~~~

The workload of run 06 draws 103.3 mW at the typical corner, or 148 mA on
each rail.

=====================  ========  ===========  ========================
Load                   Power     Current      Density
=====================  ========  ===========  ========================
Ten 128x64 SRAMs       50.0 mW   7.1 mA each  20 uA/um2 of macro
Four 256x32 SRAMs      19.1 mW   6.8 mA each  19 uA/um2 of macro
Standard cells         34.2 mW   49 mA        2.6 uA/um2 of free core
All                    103.3 mW  148 mA       6.0 uA/um2 of die
=====================  ========  ===========  ========================

Each SRAM draws its Liberty power at the workload, about 3.0 mW, plus the
specification's 2.0 mW (128x64) or 1.8 mW (256x32), which the sign-off
command adds to each instance. The SRAMs thus draw two thirds of the current
on a fifth of the die, in the three columns of the floorplan.

Feed
~~~~

*Elche-PNI interface* (Power grid feed points) places the bumps on a 50 um
grid for each rail, VDD at (25 + 50i, 25 + 50j) and VSS at
(50 + 50i, 50 + 50j), and the analysis feeds each rail at one point a bump,
on the nearest M9 strap of its net. The die holds eight bumps of each rail,
so each carries about 18.5 mA, and the lower 50 um of the die has no VSS
bump: its VSS current flows down from the row at y = 50 um.

Resistance
~~~~~~~~~~

The platform gives each layer's resistance per micrometre at its minimum
width; at that width it is the sheet resistance below. M8 and M9 carry no
figure of their own and take M7's, as the sign-off command does.

=========  ============  =========  ============
Layer      Ohm/square    Via        Ohm/cut
=========  ============  =========  ============
M1         1.268         V1 to V3   17.2
M2         0.832         V4, V5     11.8
M3         0.654         V6, V7     8.2
M4         0.487         V8         6.3
M5, M6     0.463, 0.380
M7 to M9   0.401
=========  ============  =========  ============

Wide M8 and M9 need 1.0 um to their neighbours, M8 and M9 may be at most
2.0 um wide, and a strap from 1.805 um wide on needs two cuts a via. Straps
under 0.5 um wide need only 0.04 um of spacing.

Budget
~~~~~~

==================================  ==========  ==========================
Segment                             Budget      Set by
==================================  ==========  ==========================
Bump to the load across M8 and M9   12 mV       strap widths and pitches
M9 to the SRAMs' M4 pins            4 mV        cuts a level on each pin
Along the SRAMs' M4 pins            2 mV        the macro (fixed)
M9 to the rails                     1 mV        rail stack pitch
Along the M1 and M2 rails           1 mV        rail stack pitch
Margin                              1 mV
Total                               21 mV       3% of 0.7 V
==================================  ==========  ==========================

Grid
~~~~

==========  =========================================================
Layer       Shapes
==========  =========================================================
M1, M2      Rails of 18 nm on every row edge, joined by V1
M8          A strap on every rail line, of that rail's net: 0.27 um
            for VSS and 0.19 um for VDD, 0.04 um apart, over the
            logic and the SRAM columns alike; around the other
            net's SRAM stacks it steps aside
M9          Straps of 1.8 um, VDD and VSS in turn, 1.0 um apart: a
            pitch of 5.6 um for each net; the supply pins
M8 to M9    A row of V8 cuts at 0.114 um pitch where a strap crosses
            a strap of its net
Rails       A stack of one cut a level from M2 to M9 where a rail
            meets an M9 strap of its net, every 5.6 um along it
SRAM pins   A stack of up to four cuts a level from each M4 pin to
            every M9 strap of its net that crosses it
==========  =========================================================

M8 runs parallel to the rails, so its straps sit on the rail lines and take
the rails' nets: each rail stack then lands inside its own strap, and the
straps cover 85% of M8. VSS gets 50% of M8 (0.80 ohm/square across) and VDD
35% (1.14 ohm/square), since VSS feeds the lower 50 um of the die from one
row of bumps; each net gets 32% of M9 (1.25 ohm/square along). Wider M9
straps would need two-cut rail stacks, twice the tracks on M3 to M7.

For a uniform load, a bump that feeds a disc of its share of the die
(3,094 um2, a radius of 31 um) from a point of 0.9 um radius drops
I R (ln(31 / 0.9) - 1/2) / 2 pi across the mesh, where R is the geometric
mean of the two layers' resistances: 18.5 mA x 1.0 ohm x 0.49 = 9.1 mV for
VSS, inside its 12 mV. The SRAM columns are not uniform: they draw 42 mA
each within 25 um of one bump, and the lower edge's VSS current has 50 um to
travel. There the mesh takes more than its budget, as the analysis shows.

Drop analysis
~~~~~~~~~~~~~

``make drop DROP_STAGE=3_place`` feeds each rail at its bumps and solves the
drop on a saved stage with OpenROAD's own analysis; ``DROP_REGRID=1``
rebuilds the grid from ``flow/pdn.tcl`` on the placed cells first, and
``DROP_IDEAL`` makes layers ideal, so that the drop falls apart into its
segments. The SRAMs draw their power as above; standard cells draw their
power at a uniform activity (``DROP_ACTIVITY=0.3`` gives 98 mW in all, near
the workload's 103 mW). The sign-off ``ir`` check on the routed database,
with the workload's own power, is what counts.

On the placed cells of run 06 the grids gave, at the worst SRAM:

=====================================  ==========  ==========
Grid                                   VDD         VSS
=====================================  ==========  ==========
Run 06: M8 stopped at every macro      243 mV *    120 mV *
A: M8 on rail lines, M9 1.6 um at 5.2  21.5 mV     25.6 mV
B: as A, M9 1.8 um at 5.6, 8-cut       18.0 mV     25.7 mV
stacks on the SRAM pins
C: as B, all M8 within 6 um of a bump  19.1 mV     25.8 mV
given to the bump's net
E: as B, M8 of 0.27 um for VSS and     19.6 mV **  24.3 mV **
0.19 um for VDD, 12-cut SRAM stacks
=====================================  ==========  ==========

\* Sign-off ``ir`` on the routed database of run 06. \*\* On the
global-route database of run 09 (grid B) with grid E rebuilt on it; grid B
gave 18.0 and 25.8 mV there.

Grid E is built: it gives the lower figure on the rail that limits. Its
SRAM stacks take four cuts a level, not twelve: wider M5 and M7 pads break
the deck's width rules (runs 09 and 10). The macro grid's halo is 0.1 um
above and below the SRAMs, so that the rail just outside a column keeps its
stacks (run 09).

With the workload's own power the sign-off ``ir`` check reads less than
``make drop``, whose uniform activity loads the SRAM columns' neighbours
more: grid B read 1.81% on VDD and 3.21% on VSS in run 09, and grid E 2.82%
(19.7 mV, VSS) in run 10, within the 3% limit. In ``make drop`` the mesh
takes 14 to 21 mV against its budget of 12 mV, M8 and M9 sharing it about
evenly, both at their limits (*Run 08*, in ``runs/``), so the margin is
small. The sign-off figure of the final database is in the README's
targets table.

Workload power
--------------

Release 1.0 draws 103.2 mW on the sign-off workload at TT (R = 10, full
input rate, 17.2 us from 90.8 us, after the table loads), by the sign-off
power check of run 11. Release 1.1 brings this to at most 82 mW, the
specification's goal, at the same period, corners, outline, bump feed and
workload, with the function unchanged cycle for cycle.

=====================================================  ========
Group in run 11                                        Power
=====================================================  ========
SRAM clock pins, 14 x 2.85 mW                          39.9 mW
SRAM leakage and data pins                             1.9 mW
SRAM power of the specification (10 x 2.0 + 4 x 1.8)   27.2 mW
Clock network (758 BUFx12, 586 dummy loads, 3 gates)   9.0 mW
Registers (6,904)                                      12.2 mW
Combinational logic                                    12.8 mW
Total                                                  103.2 mW
=====================================================  ========

The kit's SRAM view charges 1.345 pJ on every clock edge, whether ``ce_in``
is high or not, so each macro draws 2.85 mW at 1.06 GHz even when it is
idle. Cell leakage at TT is 0.1 mW in all, so a threshold swap gains
nothing. *Run 12* splits the figure by instance and unit.

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock with a ``pni_clock_gate`` whose
enable is the wrapper's ``read | write`` and whose test enable is
``scan_en``. The gate sits beside the macro's clock pin. Its clock input is
taken from the register tree one gate delay ahead of the registers that
feed and capture the macro, so the macro pin stays balanced with them as in
release 1.0. A macro's clock power then follows its access duty.

The stopped macro holds ``rd_out`` where the behavioural model gives an
unknown word on an idle edge. This is safe because every reader uses
``rd_out`` only in the cycle after its access. Most readers also register
it only then. The butterfly's twiddle word and the oscillator's table words
register it in every cycle and use it only after an access, so a held word
changes no result, only how often the registers behind them toggle. A four-state run no longer
shows a read of a stale word, which *Elche-PNI verification* lists.

The saving is measured against the kit's view. A compiled SRAM that stops
its own clock when ``ce_in`` is low would save less.

Register groups
~~~~~~~~~~~~~~~

Register groups that load in few cycles of the workload get a gate of their
own: the register file's coefficients and table staging and counters that
hold between blocks. A group is chosen from its measured load duty and kept
only when it saves more than its gate and the tree branch that the gate
adds. The ring node's capture registers fail that rule: at 50 MHz a
register's clock pin draws about 0.08 uW, so all 105 ring flops together
could save under 10 uW.

A gate's enable is the OR of every condition that changes a register of its
group (loads, clears, restarts, and the drop of a waiting access when the
synchronized request falls), the synchronized reset of the group's own
clock domain, and ``scan_en``. Two assertions on the ungated clock guard
each group. The first checks that the next state equals the present state
whenever the gate is closed. The second checks that the gate is open only
in a cycle with one of its conditions, so that a gate tied open fails the
testbench.

Budget
~~~~~~

Duties are taken over the 2,560-cycle block period at R = 10, not over the
transform alone. A macro saves 2.85 mW times its idle fraction.

==========================  =================  ========  ==========
Macros                      Accesses a block   Duty      Saving
==========================  =================  ========  ==========
Eight transform banks       1,024 each         40%       13.7 mW
``u_obuf_phase``            64 + 64            5%        2.7 mW
``u_obuf_tail``             128 + 128          10%       2.6 mW
``u_mask``                  256                10%       2.6 mW
``u_twiddle``               2,304              90%       0.3 mW
``u_sine_a``, ``u_sine_b``  2,560              100%      0
All                                                      21.8 mW
==========================  =================  ========  ==========

SRAM gating alone leaves 81.4 mW, 0.6 mW under the goal. The planned clock
tree (see *Clock tree*) and the register gates must bring at least 2 mW
more, net of the gates' own power, which leaves about 2.5 mW of margin.

Run 12 measured the duties in the workload, and every SRAM makes exactly the
plan's accesses in each steady block. The register gates were chosen from
its load duties: the register file's access group (128 registers) and
control group (219), the noise unit's stage-1 group (568), the overlap-add
unit's stage-9 group (159) and the Farrow's word group (206). Smaller
groups, the transform control's counters (busy 96% of the time) and the
ring node's registers (9 uW in all at 50 MHz) stay ungated.

Run 16, the signed-off build of release 1.1, draws 75.6 mW, as run 14 did:
the SRAMs save 21.8 mW as budgeted, the clock network 4.3 mW and the
registers 1.4 mW, so 6.4 mW lie under the goal.

Timing budget
-------------

At 943 ps, 28 ps of uncertainty, about 30 ps of skew, 70 to 85 ps of flop
clock-to-output, setup and scan mux, and 5% derate on data and clock leave
about 720 ps of logic per stage. Every multiply of more than about 10 by 10
bits is split over two register stages, adders stay under about 36 bits a
stage, and the 32-bit phase accumulator is the only loop. An SRAM read
(218 ps in the typical view, derated 10%) with the 4:1 mux fits with margin.
SLVT cells are used only where timing needs them, at most 32% of the logic
cells (fill, decap, tap and other physical-only cells are not counted).

Spare cells
-----------

Release 1.2 carries spare cells, so that a fix after tape-out can change the
metal and via masks only. The flow adds them after global placement, once
the chains are stitched (``flow/spares.tcl``), so synthesis, the equivalence
proofs and the testbench see the same design as in release 1.1.

Mix
~~~

Spares sit in clusters, and each cell is named ``spare_CLUSTER_KINDn``, for
example ``spare_07_nand2`` or ``spare_ring_flop1``.

====  =======================  =====  =========  =============
Kind  Cell                     Count  Area, um2  Tied pins
====  =======================  =====  =========  =============
flop  ``SDFHx1_ASAP7_75t_L``   2      0.729      6 (D, SI, SE)
nand  ``NAND2x1_ASAP7_75t_L``  4      0.350      8
nor   ``NOR2x1_ASAP7_75t_L``   4      0.350      8
inv   ``INVx1_ASAP7_75t_L``    4      0.175      4
aoi   ``AOI22x1_ASAP7_75t_L``  2      0.292      8
oai   ``OAI22x1_ASAP7_75t_L``  2      0.292      8
xor   ``XOR2x1_ASAP7_75t_L``   2      0.350      4
buf   ``BUFx4_ASAP7_75t_L``    1      0.102      1
tie   ``TIELOx1_ASAP7_75t_L``  1      0.044      drives 47
All                            22     2.68       47
====  =======================  =====  =========  =============

The flop is the one that the scan stage uses most, and the gates are at x1
drive or more, because the xp and x1p sizes are on the don't-use list. The
stage refuses a gate that the list names. A cluster holds enough for one
register bit with its load, clear and read path, or a few gates of select
or saturation logic.

Every input of a gate is on the cluster's own TIELO and every output is
open. The gates, the TIELO and its net carry dont_touch, so that no repair
sizes, buffers or removes them. The spare flops carry none, because the
tree builder stops on a dont_touch cell (ODB-0370). Their D, SI and SE are
on the TIELO and QN is open. Their clock pin is put on the clock port's net
before the tree is built, and the clock tree stage puts them on free
leaves like any free register. In a gated region, where no free register
lies within reach, a cluster's two flops make a small leaf of their own
(see Release 1.2 tree). The spare report fails on a spare flop behind a
clock gate. The two flops of the cluster
nearest the ring node take ``ring_clk`` and all others ``clk``. The spare
flops are in no chain, and they are the second exception to full scan after
the four reset-synchronizer flops. The placed-database scan check accepts a
flop outside the chains only when it is one of those four or a ``spare_*``
flop whose D, SI and SE are on a TIELO.

The 47 tied pins load the TIELO with 32.5 to 45.3 fF of pin capacitance at
SS (fall and rise) and about 1.4 fF of wire at placement, 33.9 to 46.7 fF
in all. The kit's ``TIELOx1`` has no ``max_capacitance`` and no timing arc
in the slow or the fast Liberty, so neither repair nor the sign-off
command's capacitance check has a limit to hold the net to, and the net
carries a static level that no path times. One TIELO therefore serves the
whole cluster.

Cover
~~~~~

The clusters cover the standard-cell area, so that every register lies
within 25 um of a cluster's centre. The candidate points lie on a lattice
of 2.16 um (eight rows by 40 sites), wherever a cluster's footprint of four
rows by 2.9 um fits on free rows. A lattice point on a macro, on the rows
that its halo cuts or on a pin-side blockage is not a candidate, so the
cover takes the free rows next to it instead and never drops the
registers beside a macro's pins. A regular grid that drops its points on
buffer B would leave those registers 33 um away.

The cover is greedy. Each round takes the candidate that reaches the most
registers still uncovered within 24 um, and the first in lattice order on a
tie, until every register is reached. The 1 um kept below the target
allows for legalization and the later repairs, which move the cells a
little. A cluster then goes to the free point nearest the centre of each
unit where changes most often land: the register file (``u_regs``), the
ring node (``u_ring_node``), the transform control (``u_xform_ctrl``) and
the output stage with the matrix, the DC offset and the IQ out registers
(``u_iq_corr``). The same placement always gives the same clusters.

You judge the spares with ``make spare-report STAGE_ODB=...``. It lists each
cluster with its cells and places, and fails unless every cluster holds the
full mix, the four busy-unit clusters are there, every spare is placed,
tied and unread, the flops sit on an ungated net of their clock with one
cluster on ``ring_clk`` within 25 um of the ring node, dont_touch is set as
above on the cells and the tie nets, and no register lies more than 25 um
from a cluster's centre. ``make check`` runs it on the placed database and
``make signoff`` on the final one. The figures below come from the placed
database of the release 1.2 flow.

=================================  =========================  ==========
Figure                             Plan                       Placed
=================================  =========================  ==========
Clusters in the cover              about 27                   25
Clusters by the four units         4                          4
Spare cells                        about 680                  638
Spare cell area                    2.68 um2 a cluster         77.8 um2
Share of the core                  under 0.5%                 0.33%
Share of the logic cells           about 1.2%                 1.06%
Largest register distance          25 um                      24.19 um
=================================  =========================  ==========

The greedy cover needs fewer points than the plan's estimate, because it
follows the registers rather than the outline, and its last few points
each reach only a few registers beside the macros.

Typical changes
~~~~~~~~~~~~~~~

=================================================  ==================================
Change                                             Spares used
=================================================  ==================================
Invert or gate one control signal                  one INV, NAND2 or NOR2
Add a term to a select or a saturation test        one AOI22 or OAI22, or an XOR2
                                                   for a compare
Add a register bit with load, clear and read       one flop, one AOI22, one NOR2 and
                                                   two inverters (``SDFH`` has only
                                                   QN), and a NAND2 or AOI22 on the
                                                   read path
Drive a longer net from the new logic              one BUFx4
=================================================  ==================================

A spare flop that a change uses is stitched into the nearest chain of its
clock in metal, between two neighbours of that chain, and the chain list of
the change records it.

Metal-only changes
------------------

A change after tape-out starts from the released design, and no patch is
made in release 1.2. The release's RTL and scripts stay as they are, so
that ``make`` rebuilds its database. The change is an ECO: a script on that
database, with any RTL or test change as a patch in ``eco/`` that ``make``
applies to a copy, and a sign-off configuration of its own with the same
limits.

#. Rebuild the released routed database from the release commit in a fresh
   clone, and check that its figures equal the release's record.
#. Write the patch script. It names each pin change by query: a spare found
   by name in the cluster nearest the change (the hand-off's spare list
   gives every place), a spare input taken off its TIELO onto a net, and a
   spare output put on the pin that it now drives. The database refuses to
   reconnect a pin of a dont_touch cell or net (ODB-0370, ODB-0372), so the
   script clears dont_touch on each spare that it uses and on its cluster's
   tie net first. A used flop is stitched into its chain as above.
#. Route only the changed nets. The base layers and the wiring of every
   unchanged net are held: start an incremental global route, make the
   edits, destroy the wires of each changed net, end the incremental route
   and route in detail. The router may still move a neighbour's wires, so
   hold them, where a change needs it, by routing in a scratch session from
   the DEF with every other net made special, and splice the changed nets'
   wiring back (the sign-off command's notes on closing, section ECOs).
#. Save the result as the fill stage of a new flow variant, and write the
   final report and the GDS from it.
#. Run the whole sign-off with the change's configuration. Its
   ``[frozen]`` section names the released database as the start, keeps
   ``base_layers`` (the same cells in the same places, fill too), ``pins``
   and ``outline``, and lists the spares that the change uses under
   ``except`` with a reason. Its ``files.synth`` is the synthesis of the
   changed RTL, so that ``equiv`` proves the final netlist against it.

::

    [frozen]
    start = "build/release/6_final.odb"
    keep = ["base_layers", "pins", "outline"]
    except = ["spare_07_nand0", "spare_07_inv1"]
    reason = "cluster 07's NAND2 and inverter take the new select term"

The change also lists its used spares in a file of its own, a line each
with the spare's name and a reason, and runs ``make spare-report`` with
``SPARE_USED`` naming that file. The report then requires each listed spare
to be wired in (an input off its tie or an output read), leaves it out of
the ``tied``, ``unread`` and ``dont_touch`` items, and judges every unused
spare as before, so no open row is needed.
