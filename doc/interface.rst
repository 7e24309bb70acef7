Elche-PNI interface
===================

Elche-PNI adds phase noise, a frequency offset, IQ gain and phase imbalance
and a DC offset to one transmit channel. This page gives everything that is
seen at its ports and registers, with the arithmetic and the cycle timing
that the reference model and the testbench follow. Where two requests can
meet on one address or resource, the outcome is stated in `Conflicts`_.

Ports
-----

======================  ====  =====  ==========================================
Port                    Dir   Width  Function
======================  ====  =====  ==========================================
``clk``                 in    1      Core clock, 943 ps
``rst_n``               in    1      Core reset, asynchronous, active low
``ring_clk``            in    1      Ring clock, 20 ns, asynchronous to ``clk``
``ring_rst_n``          in    1      Ring reset, asynchronous, active low
``sync``                in    1      Phase alignment strobe, on ``clk``
``iq_in_valid``         in    1      Input sample valid, on ``clk``
``iq_in_i``             in    16     Input I, two's complement
``iq_in_q``             in    16     Input Q, two's complement
``iq_out_valid``        out   1      Output sample valid, on ``clk``
``iq_out_i``            out   16     Output I, zero when not valid
``iq_out_q``            out   16     Output Q, zero when not valid
``ring_in_valid``       in    1      Ring packet from the previous node
``ring_in_data``        in    48     Ring packet
``ring_in_ready``       out   1      Node accepts ``ring_in_data``
``ring_out_valid``      out   1      Ring packet to the next node
``ring_out_data``       out   48     Ring packet
``ring_out_ready``      in    1      Next node accepts ``ring_out_data``
``scan_en``             in    1      Scan shift enable, 0 in functional mode
``scan_in``             in    20     Scan chain inputs
``scan_out``            out   20     Scan chain outputs
======================  ====  =====  ==========================================

All ports are sampled or driven on the rising edge of their clock. The IQ
stream has no backpressure. A ring transfer happens on a ``ring_clk`` edge at
which valid and ready are both high.

Scan chains 0 to 18 hold the ``clk`` flops and chain 19 the ``ring_clk``
flops. In the RTL ``scan_out`` is tied low and ``scan_in`` is unused, because
the chains are stitched during implementation. Each ``scan_out`` is gated by
``scan_en`` in the layout, so it reads 0 in functional mode as in the RTL.
Hold ``scan_en`` low in functional mode.

Timing conventions
------------------

Edges of ``clk`` are numbered. A sample is *sampled at edge t* when
``iq_in_valid`` is high just before rising edge t. Everything that follows
refers to the sample by t. Inputs change after an edge and are stable before
the next one. The testbench changes inputs just after each edge and compares
outputs just before the next edge of their clock.

The fixed figures of the implementation are these. They are also the
constants in the RTL package ``pni_pkg`` and in the reference model.

==================  =======  ==============================================
Figure              Value    Meaning
==================  =======  ==============================================
``XFORM_WIDTH``     16       Transform word width W, allowed 16 to 20
``LAT``             30       Edges from sampling to output register
``BLOCK_CYCLES``    2450     Edges of one block, start to last phase write
``START_DELAY``     2        Edges from a block request to its start
``USABLE_DELAY``    8        Edges from the last phase write to first use
``SCAN_CHAINS``     20       Width of ``scan_in`` and ``scan_out``
==================  =======  ==============================================

Stream
------

A sample sampled at edge t appears on ``iq_out_*`` after edge t + ``LAT``
with ``iq_out_valid`` high, so the consumer samples it at edge
t + ``LAT`` + 1. Every sample in gives exactly one sample out, gaps pass
through unchanged, and ``iq_out_i`` and ``iq_out_q`` are zero whenever
``iq_out_valid`` is low.

Each sample takes the value of CTRL.ENABLE that applies to it (see
`Register writes`_). With ENABLE clear the output equals the input, bit for
bit. With ENABLE set the sample goes through the oscillator, the rotator,
the matrix and the DC offset below. Samples already in the pipeline finish
in the state in which they entered it.

Phase accumulator
~~~~~~~~~~~~~~~~~

The 32-bit accumulator A is 0 after reset. For every accepted sample,
whether ENABLE is set or not:

- if ``sync`` was high at the sample's own edge, or at an earlier edge since
  the last accepted sample, then A = PHASE_START;
- otherwise A = A + FREQ, modulo 2\ :sup:`32`.

The sample uses the new value of A. So ``sync`` always takes effect, and in
a gap the next accepted sample starts from PHASE_START. A ``sync`` at the
same edge as a sample applies to that sample.

Oscillator
~~~~~~~~~~

The phase of a sample is θ = (A + pn × 2\ :sup:`16`) mod 2\ :sup:`32`, where
pn is its 16-bit phase-noise value from `Farrow interpolator`_ (zero until
the first block can be used). Bits of θ are used as follows.

======  =========  ============================================
Bits    Name       Use
======  =========  ============================================
31:30   q          Quadrant
29:22   i          Table index
21:12   f          Fraction for the first-order correction
11:0    (unused)
======  =========  ============================================

Word k of each sine table holds S(k) in bits 15:0 and D(k) in bits 31:16,
both unsigned. The intended content is S(k) = round(65536 sin(2πk/1024)) and
D(k) = S(k+1) - S(k) with S(256) = 65536, which you load over the ring. The
block uses whatever the table holds. With x = (i, f) and its complement
x' = (~i, ~f):

    V(i, f) = S(i) + floor(D(i) × f / 1024)

computed in 17 unsigned bits. Sine and cosine are:

=====  =============  =============
q      sin            cos
=====  =============  =============
0      +V(x)          +V(x')
1      +V(x')         -V(x)
2      -V(x)          -V(x')
3      -V(x')         +V(x)
=====  =============  =============

Copy A supplies the sine term and copy B the cosine term, in the same cycle.
s and c are 18-bit signed values.

Rotator, matrix and DC offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the input sample (xi, xq):

- yi = sat16((xi·c - xq·s + 2\ :sup:`15`) >> 16)
- yq = sat16((xi·s + xq·c + 2\ :sup:`15`) >> 16)
- mi = a_ii·yi + a_iq·yq, mq = a_qi·yi + a_qq·yq
- out_i = sat16(((mi + 2\ :sup:`13`) >> 14) + dc_i)
- out_q = sat16(((mq + 2\ :sup:`13`) >> 14) + dc_q)

Here >> is an arithmetic shift (floor), sat16 limits to -32768..32767, and
every intermediate value is exact. The matrix coefficients are signed 16-bit
with 14 fraction bits, so 0x4000 is 1.0.

Register ring
-------------

Packets
~~~~~~~

A packet is one 48-bit word.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
47       response    1 for a response, 0 for a request
46       error       Set in a response whose access failed
45:43    hop         Hops left; 0 means this node
42       write       1 for a write, 0 for a read
41:32    address     Word address, see `Address map`_
31:0     data        Write data, or read data in a response
=======  ==========  ===================================================

Node behaviour
~~~~~~~~~~~~~~

The node holds one packet at a time and registers every output.
``ring_in_ready`` is a register. After each edge it is high exactly when the
ring side is in IDLE and its output register is empty. A packet accepted at a ``ring_clk`` edge is handled as follows.

- A response is forwarded unchanged.
- A request with hop not zero is forwarded with hop decremented.
- A request with hop zero is for this node. If the core is not out of reset
  (its status, see `Clock crossing`_, reads low) the node answers at once
  with an error response. Otherwise the node starts a transfer into the core.

Forwarded packets and responses leave through the output register, which
holds ``ring_out_valid`` high until ``ring_out_ready`` is seen high at an
edge. ``ring_out_data`` is zero whenever ``ring_out_valid`` is low, also
while a reset forces it low. A response is {1, error, 000, write, address, data}. The data is the
read value for a read, the written value for a write, and 0 for an error.
While a transfer is in flight the node accepts nothing, so the response to a
request leaves before the next packet is taken.

``ring_in_ready`` is high again after the edge that empties the output
register, so the node takes at most one packet every two edges.

Clock crossing
~~~~~~~~~~~~~~

A transfer uses a four-phase handshake. The ring side holds the request word
(write, address, data) in a register that neither reset clears and that is
loaded only when a transfer starts, then raises ``req``. The core sees
``req`` through two flops on ``clk`` (req_sync). The core answers with a
response word (error, data), which neither reset clears and which is loaded
only when an access ends, and raises ``ack``. The ring side sees ``ack``
through two flops on ``ring_clk`` (ack_sync). A core status bit ``alive``,
low while the core is in reset and set at the first edge after the core's
synchronous reset ends, reaches the ring side through two flops (alive_sync).
``req`` is forced low at once by the ring side's asynchronous reset, and
``ack`` and ``alive`` by the core's. The synchronizer flops have no reset
and keep sampling through a reset, so each side sees the other's present
state as soon as its own reset ends.

Ring side, at each ``ring_clk`` edge, using the values before the edge (the
first row that applies wins):

=============  ======================================  =================
State          Condition                               Action
=============  ======================================  =================
WAIT_ACK_LOW   ack_sync = 0                            go IDLE
IDLE           packet for this node, alive_sync = 1    load request
                                                       word, req = 1,
                                                       go TRANSFER
TRANSFER       alive_sync = 0                          error response,
                                                       req = 0, go
                                                       WAIT_ACK_LOW
TRANSFER       ack_sync = 1                            response from the
                                                       core's word,
                                                       req = 0, go
                                                       WAIT_ACK_LOW
=============  ======================================  =================

The ring side enters WAIT_ACK_LOW at reset, so it never pairs an old
acknowledge with a new request.

Core side, at each ``clk`` edge, using the values before the edge (the
first row that applies wins):

=============  ======================================  =================
State          Condition                               Action
=============  ======================================  =================
WAIT_REQ_LOW   req_sync = 0                            go IDLE
IDLE           req_sync = 1                            capture request
                                                       word, go ACCESS
ACCESS         req_sync = 0                            drop, go IDLE
ACCESS         access done (see below)                 load response
                                                       word, ack = 1,
                                                       go ACK
ACK            req_sync = 0                            ack = 0, go IDLE
=============  ======================================  =================

The core side enters WAIT_REQ_LOW at reset. In ACCESS, at edge e:

- A register access is done at edge e. A write takes effect at edge e (it
  *lands* at e).
- A mask access is started at the first edge e that lies outside every
  stage-1 window (see `Transform`_). A twiddle or sine access is started at
  edge e if ENABLE is clear, and ends at once with an error if ENABLE is set.
  A started table access loads the memory's port at edge e, the memory
  acts at edge e + 1, and the access is done at edge e + 2, when a read
  value is captured. A write lands at edge e + 1.
- An address without a register ends at once with an error. A write to a
  read-only register ends at once with an error and changes nothing.

Address map
~~~~~~~~~~~

===============  ==========================================================
Word address     Contents
===============  ==========================================================
0x000 to 0x0FF   Mask table, word k
0x100 to 0x1FF   Twiddle table, word k
0x200 to 0x2FF   Sine tables, word k; a write goes to both copies, a read
                 returns copy A
0x300 to 0x309   Registers
0x30A to 0x3FF   None (error)
===============  ==========================================================

Registers
~~~~~~~~~

=======  ================  ====  ============  =============================
Address  Name              Type  Reset         Fields
=======  ================  ====  ============  =============================
0x300    CTRL              RW    0             0: ENABLE
0x301    STATUS            WC    0             0: UNDERFLOW (sticky),
                                               1: RUNNING, 2: BUSY
0x302    FREQ              RW    0             31:0 phase step per sample
0x303    PHASE_START       RW    0             31:0 phase loaded by sync
0x304    STEP              RW    0x0019999A    24:0 Farrow step, 2\ :sup:`24`
                                               = 1.0
0x305    MATRIX_I          RW    0x00004000    15:0 a_ii, 31:16 a_iq
0x306    MATRIX_Q          RW    0x40000000    15:0 a_qi, 31:16 a_qq
0x307    DC                RW    0             15:0 dc_i, 31:16 dc_q
0x308    UNDERFLOW_COUNT   RO    0             31:0 samples affected
0x309    BLOCK_CYCLES_MAX  RO    0             15:0 largest block length
=======  ================  ====  ============  =============================

Types: RW is read and write, RO is read only, and WC is a register whose
read has no side effect and whose write, of any data, clears UNDERFLOW and
UNDERFLOW_COUNT.

Unused bits read as zero and ignore writes. RUNNING is the Farrow's running
state: it is set at edge t + 1 by the first sample, sampled at t, that can
use block 0, and cleared when ENABLE falls. BUSY reads 1 at an ACCESS edge e
when some block has s <= e <= d. RUNNING and BUSY read 0 while ENABLE is
clear.
STEP values above 0x1000000 act as 0x1000000. UNDERFLOW_COUNT stops at
0xFFFFFFFF. BLOCK_CYCLES_MAX is the largest value of (done edge - start edge
+ 1) over the blocks completed since reset.

Register writes
~~~~~~~~~~~~~~~

A register read returns the value before its ACCESS edge. A write that lands
at edge w applies to samples sampled at edge t >= w + k, with k:

================  ====
Register          k
================  ====
CTRL.ENABLE       1
FREQ              1
PHASE_START       1
STEP              1
MATRIX_I, _Q      -22
DC                -25
================  ====

Counters and status bits that a sample sampled at edge t changes are updated
at edge t + 1, and blocks update theirs at the edge named in `Transform`_.

When ENABLE rises at edge w, the noise generators are reseeded, both halves
of the phase buffer are free, blocks 0 and 1 are requested at edge w, the
Farrow position is 0 and the held phase noise is 0. When ENABLE falls at
edge w, the block in progress is abandoned and no further block is
requested. Write ENABLE no more than once per ring transfer, which always
takes longer than the transform pipeline.

Tables
------

=========  ==================================  ==============================
Table      Word k, bits 15:0                   Word k, bits 31:16
=========  ==================================  ==============================
Mask       magnitude of bin 2k                 magnitude of bin 2k + 1
Twiddle    C(k) = round(65536 cos(2πk/1024))   S(k) = round(65536 sin(2πk/1024))
Sine       S(k) as in `Oscillator`_             D(k) as in `Oscillator`_
=========  ==================================  ==============================

All fields are unsigned 16-bit values, and where a value would be 65536 the
table holds 65535. The transform and window read only the even twiddle
words. The memories are not cleared by either reset.

Phase noise
-----------

All values below are exact integers, and >> is an arithmetic shift (floor).
W is ``XFORM_WIDTH``.

Noise unit
~~~~~~~~~~

Sixteen 31-bit LFSRs L0 to L15 each step as s = {s[29:0], s[30] ^ s[27]}.
When ENABLE rises, Lj is loaded with seed(j) = ((j + 1) × 0x9E3779B1) mod
2\ :sup:`31`. Each stage-1 butterfly advances every LFSR by 12 steps and then
takes uj = the low 12 bits of Lj. The Gaussian components are

- g0 = u0 + u1 + u2 + u3 - 8190 (real part of bin k)
- g1 = u4 + u5 + u6 + u7 - 8190 (imaginary part of bin k)
- g2 = u8 + u9 + u10 + u11 - 8190 (real part of bin k + 256)
- g3 = u12 + u13 + u14 + u15 - 8190 (imaginary part of bin k + 256)

and each bin value is X = (g × m) >> (30 - W), with m the bin's mask
magnitude. X fits in W bits.

Transform
~~~~~~~~~

The transform is a 512-point inverse DFT, decimation in frequency, nine
stages of 256 butterflies. In stage s (1 to 9) the span is h = 256 >> (s - 1).
Butterfly j (0 to 255) takes positions p = 2h·(j div h) + (j mod h) and
p + h, with twiddle index a = (j mod h) × (256 / h). Stage 1 takes bins j
and j + 256 from the noise unit. Stages 1 to 8 issue butterflies in the
order j = 0 to 255, and stage 9 in the order j = bitrev8(n) for n = 0 to 255.

The twiddle (c, s) for index a comes from word 2·(a mod 128) of the twiddle
table: (C, S) when a < 128 and (-S, C) otherwise. With inputs u and v (real
and imaginary parts, W bits each):

- first output = (u + v) >> 1, per part
- d = u - v, tr = dr·c - di·s, ti = dr·s + di·c
- second output = satW((t + 2\ :sup:`16`) >> 17), per part

Stage 9 uses the unit twiddle exactly: second output = (u - v) >> 1. Stage-9
butterfly j = bitrev8(n) gives the time samples x(n) (first output) and
x(n + 256) (second output). Only their real parts are used.

A block has a *start edge* s, the first edge of its stage-1 window. The
stage-1 window is edges s to s + 255, in which the noise unit reads the
mask. The block's last phase-buffer write is at its *done edge* d = s +
``BLOCK_CYCLES`` - 1. Blocks are computed one at a time. A block requested at
edge r starts at edge max(r, d_previous) + ``START_DELAY``.

Window and overlap-add
~~~~~~~~~~~~~~~~~~~~~~

For n = 0 to 255, with cos(2πn/512) = c taken from the twiddle table as
above for index a = n:

- wa = 65536 - c, wb = 65536 + c
- p(n) = sat16((((wa × xr(n)) >> (W - 15)) + T(n) + 2\ :sup:`15`) >> 16)
- new T(n) = (wb × xr(n + 256)) >> (W - 15), a 32-bit signed value

T(n) is the tail stored by the previous block. It is zero for the first
block after reset and for the first block after ENABLE rises. Block b
(counted from 0 at the last rise of ENABLE) gives the phase samples
P(256b + n) = p(n), written to half b mod 2 of the phase buffer.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

The Farrow keeps a position with an integer part n and a 24-bit fraction μ.
P(-1) is zero. Block b can be *used* by samples sampled at edges t >= d_b +
``USABLE_DELAY``. The Farrow *runs* from the first accepted sample that can
use block 0. Before that pn is 0, the position stays 0 and nothing is
counted.

For each accepted sample while running, after the ``sync`` rule sets μ to 0
if ``sync`` applies to this sample:

- If blocks holding P(n - 1) to P(n + 2) can all be used, pn is the
  interpolated value below and the position advances by STEP.
- Otherwise the sample *underflows*: pn repeats the previous sample's pn, the
  position holds, UNDERFLOW is set and UNDERFLOW_COUNT is incremented.

The interpolation is a cubic Catmull-Rom in Horner form with y(k) =
P(n + k) and μ16 = μ >> 8:

- e1 = y(1) - y(-1)
- e2 = 2y(-1) - 5y(0) + 4y(1) - y(2)
- e3 = -y(-1) + 3y(0) - 3y(1) + y(2)
- h2 = ((e3 × μ16) >> 16) + e2
- h1 = ((h2 × μ16) >> 16) + e1
- h0 = ((h1 × μ16) >> 16) + 2y(0)
- pn = sat16((h0 + 1) >> 1)

When an advance takes n - 1 past the last sample of the oldest block held,
that block's half is released and the next block is requested at edge t + 1.

Clocks and resets
-----------------

Each reset enters its domain through ``pni_reset_sync``. Its first two flops
assert asynchronously and release on the clock. Their output forces
``ring_in_ready``, ``ring_out_valid`` and ``iq_out_valid`` low at once. Two
more flops sample that output on the clock and drive the synchronous reset
of every other flop and the enable of every clock gate in front of
registers, so that no timing path starts at the asynchronous reset. An SRAM's
clock gate opens only in a cycle with an access, since a memory holds no
state that a reset must clear.

======================  ==================================================
Event                   Effect
======================  ==================================================
``rst_n`` low           ``iq_out_valid`` low at once, and with it the
                        output data; ``alive`` falls; the core works
                        normally for two more ``clk`` edges and holds its
                        reset values from the third, with registers and
                        counters cleared and no table access pending, so a
                        table write can land up to the third ``clk`` edge
                        after the fall; the ring side ends a transfer in
                        flight with an error; the memories keep their
                        contents
``ring_rst_n`` low      ``ring_in_ready`` and ``ring_out_valid`` low at
                        once; the node empties and drops its packet; the
                        core drops an access that still waits (a deferred
                        mask access) when req_sync falls; an access the
                        core has already made stands
======================  ==================================================

An access that the core starts can land up to four ``clk`` edges after
``ring_rst_n`` falls, before req_sync shows the fall. No access starts later.

A domain's synchronous reset ends at edge k + 4, where k is the first edge of
its clock after its reset input rises. Its flops hold their reset values
after edge k + 3 and work normally from edge k + 4 on. A sample sampled at
edge k + 4 or later is accepted, and earlier ones give no output. The ring
side leaves WAIT_ACK_LOW at edge k + 4 at the earliest, so
``ring_in_ready`` can be high from then on, and the core sets ``alive`` at
edge k + 4.

Minimum reset lengths:

==============  ==================================================
Reset           Minimum low time
==============  ==================================================
``rst_n``       3 ``ring_clk`` periods plus 8 ``clk`` periods
``ring_rst_n``  4 ``ring_clk`` periods plus 4 ``clk`` periods
==============  ==================================================

These let the other domain see ``alive`` or ``req`` low and finish the
handshake. The first sample and the first ring packet after a reset ends
are served normally. After a core reset alone, the ring side learns that the
core is back two to three ``ring_clk`` edges after the core sets ``alive``,
and until then it answers requests for this node with an error.

Conflicts
---------

+------------------------------------------------+----------------------------------+
| Requests that meet                             | Outcome                          |
+================================================+==================================+
| Ring mask access during a stage-1 window       | Waits for the first edge after   |
|                                                | the window, then as usual        |
+------------------------------------------------+----------------------------------+
| Ring twiddle or sine access, ENABLE set        | Error response at once           |
+------------------------------------------------+----------------------------------+
| Ring twiddle or sine access, ENABLE clear      | Served at once                   |
+------------------------------------------------+----------------------------------+
| Overlap-add write and Farrow read of the       | The write goes first; the read   |
| phase buffer in one cycle                      | is repeated at the next edge     |
|                                                | and no output changes            |
+------------------------------------------------+----------------------------------+
| ``sync`` in a gap                              | Next accepted sample uses        |
|                                                | PHASE_START and μ = 0            |
+------------------------------------------------+----------------------------------+
| ``sync`` at a block boundary or before block 0 | Same rule; the block schedule    |
| is usable                                      | does not change                  |
+------------------------------------------------+----------------------------------+
| FREQ, PHASE_START, STEP written while running  | From samples sampled at w + 1    |
+------------------------------------------------+----------------------------------+
| MATRIX, DC written while running               | From the k of `Register writes`_ |
+------------------------------------------------+----------------------------------+
| ENABLE written while running                   | From samples sampled at w + 1;   |
|                                                | earlier samples finish as they   |
|                                                | were                             |
+------------------------------------------------+----------------------------------+
| Data not ready for the Farrow (R below 10)     | Underflow, position held         |
+------------------------------------------------+----------------------------------+
| Result beyond 16 bits                          | Saturated                        |
+------------------------------------------------+----------------------------------+
| STATUS write landing at w, and the underflow   | The write wins: UNDERFLOW and    |
| update at w from the sample at w - 1           | UNDERFLOW_COUNT read 0 after w   |
|                                                | until the next underflow         |
+------------------------------------------------+----------------------------------+
| Core reset during each phase of a transfer     | Error response, or the correct   |
|                                                | response if ack_sync was         |
|                                                | already high; nothing lands      |
|                                                | after the third ``clk`` edge     |
|                                                | after ``rst_n`` falls, and an    |
|                                                | error response does not tell     |
|                                                | whether a table write landed     |
+------------------------------------------------+----------------------------------+
| Ring reset during each phase of a transfer     | No response; at most the         |
|                                                | access already started lands     |
+------------------------------------------------+----------------------------------+

Power grid feed points
----------------------

The drop analysis feeds each supply at the chip's bumps, one point a bump on
the nearest M9 strap of that supply. VDD bumps lie on a 50 um grid at
x = 25 + 50i, y = 25 + 50j and VSS bumps at x = 50 + 50i, y = 50 + 50j
(um from the die's lower left corner), for every point inside the die.
