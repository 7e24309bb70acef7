Elche-PNI integration notes
===========================

Elche-PNI is a hard block of 222.48 x 111.24 um with fourteen SRAMs, one in
each of the chip's four transmit channels. It takes the IQ stream of the
waveform engine on its west edge and passes it to the DAC interface on its
east edge, and the register ring and the clocks reach it from the north.
This page tells you how to place it, power it, clock it, reset it and time
it at chip level. What the block does at its ports is specified in
*Elche-PNI interface*, and how it is built in *Elche-PNI implementation
plan*.

Release 1.2 is signed off (run 27), and its views are the hand-off. It
keeps release 1.1's ports, function and gated clocks (76.4 mW on the
workload), and adds 638 spare cells for later metal-only changes and a
leaf-gated clock tree. Releases 1.1 (run 16) and 1.0 (run 11) stay
buildable from their commits. The README's status and targets table give
the figures of all three.

Hand-off views
--------------

``make views`` writes the views from the final routed database into one
folder (``build/views`` unless you set ``VIEWS_DIR``), with a manifest
(``MANIFEST.txt``) that names the database, the commit and what made each
file. Every view is read back by the tool that takes it before the target
passes, and ``make views-bad`` shows that the read-back refuses a truncated
timing model, an abstract whose obstructions cover its pins and a spare
list that differs from the DEF.

====================================  ===========================================  ==========================================================
File                                  Contents                                     Read back by
====================================  ===========================================  ==========================================================
``elche_pni.gds``                     Layout, SRAMs as empty cells                 KLayout, for outline, instances and pin labels
``elche_pni.lef``                     Abstract with supply pins and obstructions   OpenROAD, against the DEF and in a top routed to every pin
``elche_pni_CORNER.lib``              Timing model of the func mode                OpenSTA, in a small top, for an arc on every pin
``elche_pni.v``                       Final netlist                                OpenSTA, with the SPEF and each SDC
``elche_pni_power.v``                 Netlist with supplies, for LVS               OpenROAD, for every supply pin on its net
``elche_pni_CORNER.spef``             Parasitics                                   OpenSTA, for every net from a cell to a load
``elche_pni_MODE.sdc``                Constraints resolved on the routed database  OpenSTA, for the timing of the source constraints
``elche_pni.odb``, ``elche_pni.def``  Routed database and DEF                      OpenROAD, for the same instances, nets and pins
``elche_pni_scan_chains.txt``         Flops of each chain by position              OpenROAD, for a scan flop of the netlist at each
``elche_pni_spares.txt``              Spare cells: name, cell and place            OpenROAD, for the same cell at the same place in the DEF
``memories/``                         Memory set-up script, SRAM LEF and Liberty   OpenROAD and OpenSTA, with the DEF and the netlists
====================================  ===========================================  ==========================================================

CORNER is ``slow``, ``typical`` or ``fast`` (SS, TT and FF), and MODE is
``func`` or ``shift``.

Placement and orientation
-------------------------

Place the block in R0, with IQ in facing the waveform engine and IQ out
facing the DAC interface. The abstract allows the mirrored orientations
(``SYMMETRY X Y``), but the views were checked in R0 only, and a mirror
moves the pin sides with it. Never rotate the block by 90 degrees, because
its M9 straps must stay vertical.

Put the block's origin on a multiple of 8.64 um from the chip's track and
row origin. That is the least common multiple of every track pitch (M1 to M3
0.036, M4 and M5 0.048, M6 and M7 0.064, M8 and M9 0.080 um), the row
height (0.27 um) and the site width (0.054 um), so the block's tracks and
rows then coincide with the chip's. Off that grid the pins fall between the
chip's tracks.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on every second track
(0.096 um apart) within each group. ``flow/pins.tcl`` places them by side.

=====  =====  =====  ==================================================================
Side   Layer  Pins   Ports
=====  =====  =====  ==================================================================
North  M5     105    ``clk`` at the centre, ``ring_in_*`` within 27 um west of it and
                     ``ring_out_*`` within 27 um east. ``rst_n``, ``ring_rst_n`` and
                     ``ring_clk`` 28 to 33 um west, ``sync`` 28 to 38 um east.
West   M4     33     ``iq_in_valid``, ``iq_in_i`` and ``iq_in_q``, within 20 um of the
                     middle of the edge
East   M4     33     ``iq_out_valid``, ``iq_out_i`` and ``iq_out_q``, within 20 um of
                     the middle of the edge
South  M5     41     ``scan_en`` at the centre, ``scan_in`` and ``scan_out`` of chain n
                     in the n-th of 20 equal shares of the edge
=====  =====  =====  ==================================================================

The abstract obstructs M1 to M9 over the whole block, so no chip wire can
cross it. Each signal pin is cut out of its layer's obstruction with 0.072
um around it, the spacing that a router keeps from wide metal. On M8 and M9
the obstruction leaves open exactly the supply pins. A top routed to every
pin on M2 to M7 gave no violation in the views run.

Supplies
--------

VDD and VSS are the only supplies. The abstract gives each as one pin with
every M8 and M9 strap of its net.

=======  ===================================================================
Layer    Straps, as ``flow/pdn.tcl`` and ``flow/pdn_mesh.tcl`` make them
=======  ===================================================================
M9       1.8 um wide, VDD and VSS in turn 1.0 um apart, so each net repeats
         every 5.6 um across the block. These are the block's supply pins.
M8       On every rail line, of that rail's net: 0.27 um wide for VSS and
         0.19 um for VDD, 0.04 um apart, over the logic and the SRAMs
         alike, joined to every M9 strap of its net that it crosses
M1, M2   Cell rails, reached from M9 by via stacks. The SRAMs' M4 supply
         pins are reached from M9 the same way.
=======  ===================================================================

*Elche-PNI implementation plan*, section Power, derives these widths and
pitches from the current and the bump feed. Feed each supply from the
chip's bumps straight onto the M9 straps. The block's drop analysis assumes
the bump plan of *Elche-PNI interface*, section Power grid feed points: VDD
bumps on a 50 um grid at x = 25 + 50i, y = 25 + 50j and VSS bumps at
x = 50 + 50i, y = 50 + 50j, each on the nearest M9 strap of its net, and it
takes 2.0 mW for each 128x64 and 1.8 mW for each 256x32 on top of their
Liberty power. For the drop figure see the README's targets table. Any drop
at chip level, between the supply and the block's M9 straps, adds to the
block's, so the specification's 3% per rail has to be shared between the
levels.

Clocks
------

==============  ============  ==========  ====================================
Clock           Mode func     Mode shift  Pin
==============  ============  ==========  ====================================
``clk``         943 ps        10 ns       North, at the centre of the edge
``ring_clk``    20 ns,        10 ns       North, 28 to 33 um west of the
                asynchronous              centre
==============  ============  ==========  ====================================

Each clock has its own tree inside the block, from a ``BUFx24`` at its
pin: for ``clk`` a trunk of ``BUFx24`` and ``BUFx16f`` buffers over leaves
of at most 30 registers, each driven by a ``BUFx12f`` or by a clone of its
group's clock gate. The SRAM clock pins hang on the register tree. The
timing model carries the tree as the clock pin's insertion delay, for the
rising edge:

==============  ===============  ===============  ===============
Clock           SS               TT               FF
==============  ===============  ===============  ===============
``clk``         175 to 273 ps    136 to 231 ps    113 to 211 ps
``ring_clk``    94 to 102 ps     71 to 78 ps      58 to 65 ps
==============  ===============  ===============  ===============

The ``clk`` pin loads the chip's tree with 2.5 fF and ``ring_clk`` with
5.7 fF (SS). Balance the chip's tree to the block's clock pin with these
insertion delays. With a propagated clock the model's arcs count from the
edge at the clock pin. With an ideal clock OpenSTA takes the model's
insertion delay out of them.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low. Each asserts at once and is released inside the block on
its own clock, so you can drive them from any source without a timing
relation to the clocks. Keep each low for at least its minimum time, with
its clocks running:

==============  ==================================================
Reset           Minimum low time
==============  ==================================================
``rst_n``       3 ``ring_clk`` periods plus 8 ``clk`` periods
``ring_rst_n``  4 ``ring_clk`` periods plus 4 ``clk`` periods
==============  ==================================================

These figures are the specification's, from *Elche-PNI interface*, section
Clocks and resets, which also states what a reset of one domain alone does
and when the first sample and ring packet are served after it. Neither reset
clears a memory, so load the tables over the ring after power-up, before you
set CTRL.ENABLE.

Timing model and port budgets
-----------------------------

The block was closed against these budgets. Each counts from the mean
clock arrival at the block's registers, which the stand-alone SDC names by
``-reference_pin`` on one register. Every input is driven by
``BUFx2_ASAP7_75t_R``, and every output carries 4 fF, 10 fF on IQ out.

========================================================  ============  =================  =====
Ports                                                     Clock         Delay, max / min   Mode
========================================================  ============  =================  =====
``iq_in_valid``, ``iq_in_i``, ``iq_in_q``                 ``clk``       input 380 / 0 ps   func
``sync``                                                  ``clk``       input 425 / 0 ps   func
``iq_out_valid``, ``iq_out_i``, ``iq_out_q``              ``clk``       output 470 / 0 ps  func
``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   ``ring_clk``  input 8 / 0 ns     func
``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``  ``ring_clk``  output 8 / 0 ns    func
``scan_in``, ``scan_out``                                 the chain's   0.1 / 0 ns         func
``scan_en``                                               none          held at 0          func
``scan_en``, ``scan_in``, ``scan_out``                    the chain's   3 / 0 ns           shift
Every other signal port                                   none          at most 10 ns      shift
``rst_n``, ``ring_rst_n``                                 none          one period         both
========================================================  ============  =================  =====

The scan ports carry no data in the func mode, and the functional ports are
held in the shift mode. A reset is bounded to one period of its clock with
no hold check, so that it reaches its synchronizer and the outputs that it
forces low within a cycle.

The timing model holds the func mode at each corner. Its arcs, read back in
a top with propagated clocks, give these requirements at the block's pins,
counted from the ``clk`` or ``ring_clk`` edge at its pin. A negative setup
time means that data can arrive after that edge, because the clock reaches
the registers later.

========================================================  =========================  =========  =========  =========
Pins                                                      Figure                     SS         TT         FF
========================================================  =========================  =========  =========  =========
``iq_in_*``                                               setup                      -18.4 ps   -32.6 ps   -40.1 ps
``iq_in_*``                                               hold                       91.3 ps    92.9 ps    92.8 ps
``sync``                                                  setup                      -60.5 ps   -64.1 ps   -64.8 ps
``sync``                                                  hold                       107.7 ps   98.7 ps    95.8 ps
``iq_out_*``                                              clock to output, latest    492.3 ps   373.0 ps   305.8 ps
``iq_out_*``                                              clock to output, earliest  409.6 ps   312.1 ps   257.7 ps
``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   setup                      306.6 ps   215.3 ps   169.4 ps
``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``   hold                       36.8 ps    34.5 ps    33.8 ps
``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``  clock to output, latest    446.3 ps   318.3 ps   248.6 ps
``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``  clock to output, earliest  256.8 ps   185.1 ps   143.4 ps
``scan_in``                                               setup                      66.4 ps    48.4 ps    40.2 ps
``scan_in``                                               hold                       121.3 ps   101.3 ps   95.1 ps
``rst_n``                                                 recovery                   -181.2 ps  -144.7 ps  -124.0 ps
``ring_rst_n``                                            recovery                   -99.1 ps   -76.5 ps   -63.0 ps
========================================================  =========================  =========  =========  =========

Each figure is the worst of its pins. These figures come from ``make
views`` in run 27, release 1.2's signed-off build, on its final database
(see *Runs 27 and 28* in ``runs/``); the Liberty models in the hand-off folder,
which ``make signoff`` builds from the final database, hold them. The
other figures on this page that name the views run come from commit
44955b1. Note that the model carries no derate, because
``write_timing_model`` sets derates aside, so apply the chip's own derates
to its arcs. No port path starts or ends at an SRAM, so the SRAMs' extra
derate does not enter the model. The model has no arcs on ``scan_en`` and
``scan_out``, which the func mode holds at 0, so time the shift mode on the
netlist with ``elche_pni_shift.sdc`` and the SPEF.

The stand-alone SDC of each mode reads without the sign-off command's
helper. It holds the constraints as they were applied to the routed
database, with the source file's comments in place, and gives the same
slack as the source constraints at every corner. Its reference register is
the one nearest the mean arrival at all three corners together, while
sign-off picks one at each corner. In the views run the ``clk`` register lay
within 0.7 ps of the mean at every corner, so port slack differs from
sign-off's by about a picosecond at most. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics.

Scan
----

Scan is full and muxed-D, with ``scan_en`` as the only test input. Hold it
low in functional mode, where every ``scan_out`` reads 0. Chains 0 to 18
hold the ``clk`` flops and chain 19 the ``ring_clk`` flops, and in shift
mode both clocks run at 10 ns. ``elche_pni_scan_chains.txt`` lists the flops
of each chain by position from ``scan_in``. Each stage inverts, because the
scan flop ``SDFH`` has only an inverted output. In the views run the chains
held 357 to 359 flops each and chain 19 held 103, against a limit of 500.
The four reset-synchronizer flops are in no chain.

Spare cells
-----------

The block carries spare cells so that a later fix can be made by changing
metal and via masks only. They sit in clusters of 22 cells named
``spare_CLUSTER_KINDn``: two scan flops, four each of NAND2, NOR2 and
inverters, two each of AOI22, OAI22 and XOR2, one BUFx4 and the cluster's
own TIELO. Every input of a spare is tied low by that TIELO and every
output is open, so the spares do nothing until a change wires them in. The
spare flops are clocked from the block's tree like any register and are in
no scan chain.

``elche_pni_spares.txt`` lists each spare by name with its cell and the x
and y of its lower-left corner in um from the block's origin, one line
each, from the final database. You need it only when a metal-only change is
planned for a chip that holds the block. Keep it with the block's views, and
add the block's placement in the chip to find a spare there. Nothing outside
the block connects to a spare, and the abstract hides them like every other
cell. *Elche-PNI implementation plan*, sections Spare cells and Metal-only
changes, gives the mix, the cover and how a change is made.

SRAM views
----------

The block holds ten ``fakeram7_128x64`` and four ``fakeram7_256x32``, laid
out in *Elche-PNI memory map*. The kit ships a LEF and one Liberty view of
each, typical only, and no layout, so the GDS holds them as empty cells,
which the memory's own layout has to replace before tape-out. The same
Liberty serves every corner, so timing through the SRAMs is an estimate.
Both modes' constraints derate the SRAM cells by 10%, twice the cells' 5%,
to cover that. The memory set-up script (``flow/memories.tcl``) builds the
flow's macro list from the kit's shapes without the withdrawn 256x64. It
and the SRAM views it selects are in ``memories/``.

Open items
----------

- Release 1.2 is signed off (run 27, SIGNOFF PASS); the views of that run
  are the hand-off, and the port figures above come from them.
- Every SRAM clock and six register groups are gated, as in release 1.1. The
  chip sees no change at the ports, but the block's clock pin power falls
  with its SRAM access duty (see *Elche-PNI implementation plan*, Workload
  power).
- The static drop is 1.70% on VDD and 2.98% on VSS (run 27) of the
  specification's 3%, with the bump plan above; a drop at chip level adds
  to it. The VSS figure leaves almost no room, at a trunk buffer near a
  row end beside the twiddle SRAM.
- Hold at FF is +4.5 ps inside the block (run 27). Flat timing at chip
  level can read hold inside a block 4 to 6 ps worse, so time the block's
  scan inputs flat at the chip's fast corner.
- Timing through the SRAMs rests on their typical-only views, so the
  block's own slack figures are estimates. The model's port arcs do not
  pass through an SRAM.
- The views were checked in R0 only. No chip-level LVS or DRC has been run
  with them, and the kit has no sign-off decks.
- The GDS has no SRAM layout.
