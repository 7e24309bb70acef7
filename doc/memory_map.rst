Elche-PNI memory map
====================

The block holds fourteen single-port SRAMs, ten ``fakeram7_128x64`` and four
``fakeram7_256x32``. Each sits in a wrapper, ``pni_sram_128x64`` or
``pni_sram_256x32``, whose macro instance is ``u_ram``. The macro registers
its read on the clock edge after the address register, and the word reaches
the reading unit's data register on the edge after that, so every read takes
two cycles from the address register. Only bank-select decode and at most a
4:1 mux lie between a macro output and that register. Neither reset clears a
memory.

Each wrapper also stops its macro's clock in every cycle without a read or a
write, through an ``ICGx8DC`` gate beside the macro's clock pin whose test
enable is ``scan_en``. A stopped macro holds its last ``rd_out``, and every
reader uses ``rd_out`` only in the cycle after its own access.

Instances
---------

======================  ========  ======================  =====================  ==================
Instance                Shape     Read by                 Written by             Bank and row
======================  ========  ======================  =====================  ==================
``u_xbuf_a.bank0..3``   128x64    ``pni_butterfly``,      ``pni_butterfly``,     Word i in bank
                                  stages 2, 4, 6, 8       stages 1, 3, 5, 7      {i[8], parity(i)},
                                                                                 row i[7:1]
``u_xbuf_b.bank0..3``   128x64    ``pni_butterfly``,      ``pni_butterfly``,     As A
                                  stages 3, 5, 7, 9       stages 2, 4, 6, 8
``u_obuf_phase``        128x64    ``pni_farrow``          ``pni_ola``, stage 9   Half h in rows
                                                                                 64h to 64h + 63
``u_obuf_tail``         128x64    ``pni_ola``, stage 9    ``pni_ola``, stage 9   Row j holds
                                                                                 tails 2j, 2j + 1
``u_mask``              256x32    ``pni_noise`` in        ``pni_regs`` (ring)    Row k holds bins
                                  stage 1, and the ring                          2k, 2k + 1
``u_twiddle``           256x32    ``pni_butterfly`` in    ``pni_regs`` (ring)    Row k holds angle
                                  stages 1 to 9, and the                         2πk/1024
                                  ring
``u_sine_a``            256x32    ``pni_nco`` (sine),     ``pni_regs`` (ring),   Row k holds angle
                                  and the ring            with ``u_sine_b``      2πk/1024
``u_sine_b``            256x32    ``pni_nco`` (cosine)    ``pni_regs`` (ring),   As ``u_sine_a``
                                                          with ``u_sine_a``
======================  ========  ======================  =====================  ==================

``pni_xform_ctrl`` generates the transform buffer and twiddle addresses, and
``pni_noise`` the mask addresses. Stage 1 writes A from the noise unit's
bins, stages 2 to 8 alternate between the buffers, and stage 9 reads B and
passes both results to ``pni_ola``. In stages 2 to 8 every cycle reads two
banks of one buffer and writes two banks of the other. The twiddle word of
stage 9 gives the window value, which travels east with the stage-9 pair.
The ring reaches the tables only through ``pni_regs``, and the twiddle and
sine tables only while CTRL.ENABLE is clear.

Word layouts
------------

==========================  =====  =======================================================================
Memory                      Bits   Field
==========================  =====  =======================================================================
Transform buffers           15:0   Real part, two's complement
Transform buffers           31:16  Imaginary part, two's complement
Transform buffers           63:32  Zero
``u_obuf_phase``            63:0   Samples 4j to 4j + 3 of its half, sample 4j + m in bits 16m + 15 to 16m
``u_obuf_tail``             31:0   Tail T(2j), two's complement
``u_obuf_tail``             63:32  Tail T(2j + 1), two's complement
``u_mask``                  15:0   Magnitude of bin 2k
``u_mask``                  31:16  Magnitude of bin 2k + 1
``u_twiddle``               15:0   round(65536 cos(2πk/1024))
``u_twiddle``               31:16  round(65536 sin(2πk/1024))
``u_sine_a``, ``u_sine_b``  15:0   S(k) = round(65536 sin(2πk/1024))
``u_sine_a``, ``u_sine_b``  31:16  D(k) = S(k + 1) - S(k), with S(256) = 65536
==========================  =====  =======================================================================

The transform word width is 16 bits in this release. Block b of the phase
samples goes to half b mod 2. Table fields are unsigned 16-bit values, and a
value of 65536 is stored as 65535. The transform and the window read only
the even twiddle words. The ring addresses the mask at 0x000 to 0x0FF, the
twiddle table at 0x100 to 0x1FF and the sine tables at 0x200 to 0x2FF, word
k at base + k. A sine write goes to both copies, and a sine read returns
copy A. Load every table before you set CTRL.ENABLE.

The withdrawn 256x64
--------------------

The block was first drawn around the 256x64 shape, with each transform
buffer in two of them and the output buffer in one, five macros and 81,920
bits. The memory release withdrew that
shape, so each transform buffer is now four 128x64 banks and the output
buffer two, ten macros with the same 81,920 bits. The four 256x32 tables
(32,768 bits) are unchanged, so the block holds 114,688 bits before and
after. Four banks a buffer let the two operands of a butterfly, which differ
in one address bit, always sit in different banks. The memory set-up script
builds the flow's macro list from the kit's shapes without the 256x64, and
``make check-withdrawn`` fails if the synthesized netlist holds a withdrawn
shape.

Rebank results
--------------

=======================================  =======================================================================
Result                                   Figure
=======================================  =======================================================================
Mapped netlist holds no withdrawn shape  Pass: 10 x 128x64 and 4 x 256x32, no other memory (run 11)
Final netlist holds no withdrawn shape   Pass, the same instances (``make check-withdrawn-final``, run 11)
``FIGURE block_cycles``, RTL             2,450 cycles against 2,560 (run 11)
``FIGURE block_cycles``, final netlist   2,450 cycles; all five bench runs equal the model (run 11)
=======================================  =======================================================================
