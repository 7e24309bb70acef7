Run 12: release 1.0 power by group and unit, and the workload's duties
======================================================================

This run builds nothing. It splits the sign-off power of run 11 (release
1.0, 103.2 mW) by SRAM, clock network, unit and cell kind, and it measures
on the RTL how often each SRAM is accessed and each register group loads in
the sign-off workload. Both feed the power recovery of release 1.1 in
*Elche-PNI implementation plan* (Workload power).

Power of run 11 by group
------------------------

``scripts/power_split.py`` reads the power table that the sign-off power
check writes for every instance (TT, workload activity from 90.8 us to the
end of the run) and the final netlist. The power table sums to 75.995 mW.
Sign-off adds the specification's SRAM power on top (10 x 2.0 + 4 x 1.8 =
27.2 mW), and the table holds none of it: each macro's row is only its
Liberty power, 2.85 mW of clock-pin charge and 0.13 mW of leakage. With it
the total is 103.195 mW, exactly sign-off's ``power_mw``, and the clock,
register, combinational and macro sums equal sign-off's own class figures to
the microwatt.

=======================================  ======  =========
Group                                    Cells   Power, mW
=======================================  ======  =========
SRAM ``u_xbuf_a.bank0`` to ``bank3``     4       2.993, 2.987, 2.993, 3.000
SRAM ``u_xbuf_b.bank0`` to ``bank3``     4       2.992, 2.986, 2.992, 2.997
SRAM ``u_obuf_phase``, ``u_obuf_tail``   2       2.987, 2.984
SRAM ``u_mask``, ``u_twiddle``           2       2.982, 3.011
SRAM ``u_sine_a``, ``u_sine_b``          2       3.005, 2.985
SRAM macros, Liberty power               14      41.896 (39.954 internal, 1.805 leakage)
SRAM power of the specification          14      27.200
Clock tree buffers (all BUFx12)          757     8.668
Clock dummy loads                        583     0.364
Clock gates                              3       0.006
Registers                                6,904   12.241
Combinational cells                      54,413  12.820
Fill, decap and tap cells                85,118  0.000
Total                                            103.195
=======================================  ======  =========

The clock network counts every buffer, inverter and ICG that lies between a
clock port and a register or SRAM clock pin. A dummy load is one of these
with no output connected: 580 inverters and 3 BUFx12. The plan gives 758
buffers and 586 dummy loads for the same tree, counted another way. The
tree splits by branch as below, and the transform gate's branch is the
largest.

==============================================  ========  =========
Branch                                          Buffers   Power, mW
==============================================  ========  =========
Transform gate ``u_xform_clock_gate``           318       3.679
``clk`` ungated (registers, SRAMs, ports)       250       2.986
Farrow gate ``u_farrow.u_clock_gate``           125       1.374
Oscillator gate ``u_nco.u_clock_gate``          55        0.624
``ring_clk``                                    9         0.005
==============================================  ========  =========

Power of run 11 by unit
-----------------------

A register belongs to the unit named by the first part of its instance
name. A combinational cell takes the unit of the registers that its output
cone reaches first. The script steps back one cell level at a time from the
register, SRAM, gate-enable and output-port pins, and each cell takes the
unit held by most of its nearest loads. All 54,413 cells were placed this
way. Logic that feeds an output port, or an SRAM or gate instantiated in the
top module, counts for ``top``.

====================  =========  ==============  =============  =========
Unit                  Registers  Registers, mW   Logic, mW      Both, mW
====================  =========  ==============  =============  =========
``u_rotator``         1,144      2.404           2.985          5.389
``u_butterfly``       894        1.918           3.208          5.126
``u_farrow``          1,055      1.662           1.617          3.278
``u_iq_corr``         665        1.245           1.684          2.929
``u_ola``             640        1.207           1.342          2.549
``u_nco``             712        1.386           0.665          2.051
``u_noise``           953        1.319           0.274          1.593
``u_xbuf_a``          116        0.185           0.371          0.556
``u_xbuf_b``          116        0.182           0.357          0.539
``u_regs``            349        0.465           0.017          0.482
``top``               35         0.065           0.257          0.322
``u_xform_ctrl``      116        0.190           0.042          0.232
``u_ring_node``       101        0.007           0.002          0.009
Reset synchronizers   8          0.005           0.000          0.005
====================  =========  ==============  =============  =========

A register that holds still draws about 1.3 uW from its clock pin. The 349
registers of ``u_regs`` hold through the window and draw 0.465 mW, nearly
all of it internal power. A gate saves mostly that part of a group's
register power. The ring node's registers draw 7 uW in all at 50 MHz.

The script refuses a bad input. ``make power-split-bad`` gives it a power
table cut in the middle of its sixth line and expects exit status 2::

    power_split: FAIL, tests/cases/power_truncated.tsv:6: last line has no newline, the file is cut short
    power-split-bad: PASS, the cut table was refused

A table cut at a line end fails on the first netlist cell without a row, and
a netlist without ``endmodule`` or with an unknown pin fails with its line
number. These three were tried by hand, not in a target.

Access duties in the workload
-----------------------------

The duty monitor in ``tests/duty/`` is bound into the design beside the
locked testbench and prints ``DUTY`` lines. It binds to every SRAM wrapper
and clock gate by module and to the register groups by their RTL names, so
it follows gates as they are added. The workload still ends with BENCH
PASS with the monitor bound. The window is sign-off's, from 90.8 us to the
end of the run at 108.041 us, which is 18,283 ``clk`` cycles and 862
``ring_clk`` cycles.

Every block of the steady state makes exactly the plan's accesses. The
monitor prints each block's count as it completes, and blocks 4 to 7 each
take 2,560 cycles with these counts.

====================  ==========  ==========  =======  =============  ==========
Macros                Plan, a     Blocks 4    Plan     Window duty    Whole run
                      block       to 7, each  duty                    duty
====================  ==========  ==========  =======  =============  ==========
``u_xbuf_a`` banks    1,024       1,024       40%      40.41-40.43%   6.48%
``u_xbuf_b`` banks    1,024       1,024       40%      39.86-39.91%   6.36-6.37%
``u_obuf_phase``      64 + 64     64 + 64     5%       4.64%          0.74%
``u_obuf_tail``       128 + 128   128 + 128   10%      9.10%          1.45%
``u_mask``            256         256         10%      10.78%         2.01%
``u_twiddle``         2,304       2,304       90%      90.60%         14.63%
``u_sine_a``, ``_b``  2,560       2,560       100%     100.00%        16.24%
====================  ==========  ==========  =======  =============  ==========

The window duties differ from the plan's only because the window is not a
whole number of steady blocks:

- ENABLE is taken 158 cycles before the window opens, so the window holds
  the start. ENABLE rising asks for two blocks at once, so blocks 1 and 2
  complete 2,451 cycles apart and block 3 follows after 2,578.
- The first block takes the stored tail as zero, so ``u_obuf_tail`` makes
  128 writes and no reads in it (9.10% against 10%).
- The Farrow reads nothing until block 1 is written and usable, about
  2,380 cycles into the window (4.64% against 5%).
- The run ends 643 cycles after block 7, with block 8 through stage 2. The
  window holds eight stage-1 windows, less 78 mask reads made before it
  opened, in 7.14 block periods (``u_mask`` 10.78%). Buffer A has two
  stages of block 8 where buffer B has one.

No SRAM's ``ce_in`` is high without a real access. No macro is read while
ENABLE is clear (the monitor's off reads are 0 for all 14), so the ring's
table writes are the only accesses before ENABLE. No read is masked by a write, and each read is taken by its reader
in the next cycle. For example ``u_noise.mask_word_q`` loads in 10.78% of
the window's cycles, exactly the mask reads, and ``u_ola.tail_word_q`` in
4.20%, the 768 tail reads.

One ``u_twiddle`` read in nine repeats the word read before it. Stage 8
uses only the twiddles 1 and -j, so all 256 of its reads go to word 0 and
only the fold bit differs. The first read of stage 9 is word 0 again. The
monitor counts these 256 repeats in every block (1,792 in the window). The
data is registered and used, but a stopped macro holds ``rd_out``, so the
repeats could be left out for about 0.29 mW (256 of 2,560 edges of
2.85 mW, an estimate).

Two readers register ``rd_out`` in every cycle, not only after their
access: the butterfly's ``twiddle_word_q`` and the oscillator's table words.
They use it only in the cycle after an access, so the gated macro's held
word changes no result. It does change what these registers toggle: the
window pipeline of ``u_ola`` changes in 94.59% of cycles with the gated
wrappers against 93.40% on the release 1.0 RTL, where the model's unknown
word on an idle edge becomes zero in Verilator.

With these duties and run 11's clock-pin power of each macro, the macros'
clock pins would draw 18.16 mW in the window instead of 39.95 mW, a saving
of 21.80 mW. This is an estimate on the kit's view, without the new gates'
own power, and the plan's 21.8 mW agrees with it.

Register groups
---------------

For each group the monitor counts the cycles in which the RTL's own load
condition holds (reset included where the RTL resets the group) and the
cycles in which any bit changes, over the edges of the unit's clock port.
For the ring node that is ``ring_clk``. A group the RTL writes in every
cycle has no load condition and shows ``every``. The whole run includes the
table loads and the bypass before ENABLE.

====================================================  ======  =======  =======  =======  =======
Group                                                 Bits    Load,    Change,  Load,    Change,
                                                              window   window   whole    whole
====================================================  ======  =======  =======  =======  =======
``u_regs`` CTRL, FREQ, PHASE_START, each              1, 32   0.00%    0.00%    0.07%    0.00%
``u_regs`` STEP, MATRIX_I, MATRIX_Q, DC, each         25-32   0.00%    0.00%    0.07%    0.00%
``u_regs.underflow_q``, ``underflow_count_q``         33      0.00%    0.00%    0.07%    0.00%
``u_regs.captured_*_q`` (request copy)                43      0.02%    0.02%    0.57%    0.57%
``u_regs.table_*`` (table staging)                    43      0.00%    0.00%    0.56%    0.56%
``u_regs.response_error``, ``response_data``          33      0.02%    0.02%    0.57%    0.54%
``u_regs`` handshake state                            5       every    0.05%    every    2.82%
``u_ring_node.request_*`` (ring_clk)                  43      0.35%    0.35%    12.03%   12.03%
``u_ring_node.out_data_q`` (ring_clk)                 48      0.35%    0.46%    12.03%   12.03%
``u_xform_ctrl.stage_q``, ``slot_q``                  13      every    96.36%   every    95.96%
``u_xform_ctrl.cycle_count_q``                        16      96.32%   96.32%   96.36%   95.92%
``u_xform_ctrl.block_cycles_max``                     16      0.01%    0.01%    0.43%    0.01%
``u_xform_ctrl`` read and twiddle addresses           35      every    96.39%   every    95.99%
``u_noise.lfsr_q``                                    496     10.79%   10.79%   11.53%   11.11%
``u_noise.mask_word_q``, ``staging_q``                64      10.78%   10.79%   11.11%   11.11%
``u_noise.mask_count_q``                              8       every    10.78%   every    11.11%
``u_noise.gauss_q``, magnitudes, ``scaled_q``         344     every    10.92%   every    11.23%
``u_ola`` sample counters                             24      every    9.92%    every    9.83%
``u_ola.tail_address``                                7       9.10%    9.10%    9.02%    9.02%
``u_ola.tail_word_q``                                 64      4.20%    4.20%    4.16%    4.16%
``u_ola.phase_write_data``                            64      9.80%    9.55%    9.72%    9.47%
``u_ola`` window pipeline                             512     every    94.59%   every    94.18%
``u_farrow.step_q``                                   25      every    0.00%    every    0.00%
``u_farrow`` block state                              9       0.34%    0.34%    84.03%   0.05%
``u_farrow.fetch_address_q``, ``read_address_q``      14      2.19%    2.19%    84.32%   0.35%
``u_farrow.word_q``                                   192     4.36%    4.27%    0.70%    0.68%
``u_farrow.position_q``, ``fraction_q``               33      86.99%   86.98%   97.85%   13.88%
``u_nco.freq_q``, ``phase_start_q``                   64      every    0.00%    every    0.00%
``u_xbuf_a.port_address_q``                           28      80.83%   80.83%   80.51%   80.49%
====================================================  ======  =======  =======  =======  =======

The coefficient, staging and response registers of ``u_regs`` hold through
the whole window. The transform control counters hold only in the 110
cycles a block between transforms, so they gain nothing from a gate. The
Farrow's whole-run load is high because ``clear`` holds its registers while
ENABLE is clear. Three groups copy a value in every cycle that does not
change in the window: ``u_nco.freq_q`` and ``phase_start_q`` (64 bits) and
``u_farrow.step_q`` (25 bits). The window pipeline of ``u_ola`` follows the
butterfly's twiddle cosine in all nine stages, although only stage 9's
samples are used.

The gates already in the RTL measured open as follows in the window:
``u_regs.u_control_clock_gate`` 0.00%, ``u_regs.u_access_clock_gate``
0.05%, ``u_ring_node.u_packet_clock_gate`` 0.70% of ``ring_clk`` edges,
``u_farrow.u_word_clock_gate`` 4.38%, ``u_ola.u_stage9_clock_gate``
9.92%, ``u_noise.u_stage1_clock_gate`` 10.90%, each SRAM gate at its
macro's duty, and the six transform gates, the Farrow and oscillator gates
100%.

What was measured
-----------------

The duties were measured on commit 934f940 with the release 1.1 RTL that
was not yet committed. It held the SRAM gates, six transform gates, and
register gates in ``pni_regs``, ``pni_ring_node``, ``pni_noise``,
``pni_ola`` and ``pni_farrow``. ``git diff --stat -- rtl tests/bench.mk``
read 11 files changed, 413 insertions and 82 deletions, with the kit's
ICGx8DC added to the testbench's gate models. The same monitor on the RTL of
commit 934f940, which is release 1.0's, gave the same access and group
figures, with every macro clocked in every cycle and the ``u_ola`` window
pipeline as above.

Commands, from the checkout's root::

    make power-split POWER_BUILD=/var/cache/elche/run11/build
    make power-split-bad POWER_BUILD=/var/cache/elche/run11/build
    make duty
    mkdir -p build/duty/head/rtl
    for f in $(git ls-tree --name-only 934f940 rtl/); do git show 934f940:$f > build/duty/head/$f; done
    make duty DUTY_DIR=build/duty/head DUTY_RTL="$(python3 -c 'import json; print(" ".join("build/duty/head/" + f for f in json.load(open("design.json"))["files"]))')"

``make duty`` builds the testbench with Verilator (4 build jobs) in
``build/duty`` and runs ``+test=workload +period_ns=0.943
+duty_from_ns=90800``, taking the window's start from the sign-off
configuration. The split is in ``build/power_split/split.txt`` and the
monitor's log in ``build/duty/workload.log``.

What was not measured
---------------------

- No power of release 1.1 was run. The 21.80 mW SRAM saving is an estimate
  from RTL duties and run 11's per-macro clock-pin power, on the kit's view.
- The duties come from the RTL, not the final netlist, and from the workload
  run only.
- The change fractions count register values at clock edges. They say
  nothing of glitches in the logic between registers.
- The clock tree split is of run 11's tree with its dummy loads. The
  planned tree of release 1.1 was not measured.
- No gate's saving was computed net of the gate and its tree branch.
