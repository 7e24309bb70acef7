Run 09: grid B, routed and signed off
=====================================

Commit 617d45a (grid B), cloned afresh and built with ``make place``, ``cts``,
``grt``, ``droute`` and ``final`` at ``FLOW_CORES=8``, then ``signoff run``
with ``-j 8``. The ``ir`` check ran again with the feed points of
``scripts/bump_points.tcl`` on this database (signoff/elche_pni.toml), since
the committed points lay on run 06's straps.

Verdict: SIGNOFF FAIL, 23 checks passed; failed drc, electrical, slack (its
pending row no longer fails), record (figures changed); open ir.

Flow
----

==================  ===============================================
Stage               Figures
==================  ===============================================
Global route        overflow 0, 14.5% of resources; flow's own
                    setup -1.8 ps before and -23.0 ps after the
                    second repair
Detailed route      0 violations after 33 minutes, 21.8 GB
Final               62,593 cells placed, 57.8% utilization
==================  ===============================================

Sign-off figures
----------------

==========================  ===================  ===================
Figure                      Run 06               Run 09
==========================  ===================  ===================
Setup, func SS / TT / FF    +19.1 / +220 / +269  +0.9 / +204 / +253
Hold, func SS / TT / FF     -56 / -48 / -46      +17.7 / +10.3 / +4.0
Hold, shift worst           -56                  +4.0 (FF)
Port skew                   41 ps                42 ps
Static drop VDD             34.7%                1.81% (12.7 mV)
Static drop VSS             17.1%                3.21% (22.5 mV)
Power                       103.2 mW             103.2 mW
==========================  ===================  ===================

Worst paths (func)::

    SS setup +0.9 ps  u_rotator.enable_q[22] -> u_iq_corr.qi_part_q[0][15]
    SS hold  +17.7 ps u_nco.sine_q[14] -> u_nco.start_a_q[13][10]
    FF hold  +4.0 ps  u_farrow.twice_zero_q[0][63] -> u_nco.slope_b_part_q[0][55]
    FF setup +252.8 ps u_reset_sync.release_q[1] -> iq_out_q[7]

Hold now passes in every mode and corner. The cause of run 06's misses on
the ``scan_in`` paths (-56 ps) was a stale exception, not the repair. Run 06
was synthesized before commit 3ede734 replaced the scan inputs'
``set_false_path -hold -from [get_ports {scan_in[*]}]`` with zero-data
budgets. The flow carries constraints from stage to stage in its own SDC
files, and ``flow/post_cts.tcl`` sources the committed SDC on top of
``3_place.sdc``, which adds and replaces constraints but removes none. Run
06's ``6_final.sdc`` holds both the new budget and the old false path::

    set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay -reference_pin [get_pins {u_rotator.delay_i_q[0][77]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
    set_false_path -hold -from [list [get_ports {ring_rst_n}] [get_ports {rst_n}] [get_ports {scan_in[0]}] ...

Timed against that SDC, ``report_checks -path_delay min -from scan_in[1]``
finds no path; against the committed one it reads -57.1 ps at SS, as
sign-off did. A build synthesized with the current constraints (this run,
and run 07) repairs those paths like any other: ``hold10948`` and
``hold9099`` stand before ``scan_in_buffer_0``. Commit 44955b1's second
repair at global route reads the committed SDC afresh, but the repairs
after the tree still start from the stage SDC, so a constraint change needs
a new synthesis; every whole build here starts from one.

The chains' first flops lie within 19 um of their ``scan_in`` pins on the
south edge, except chain 0 (51 um), chain 8 (73 um) and chain 19, the
``ring_clk`` chain, which starts under the ring pins 197 um away; a long
port wire only adds hold margin.

Sign-off lines that failed::

    fail slew/func/SS: 29 pins over; worst u_rotator.delay_q_q[0][213]$_DFF_P_/SE 0.3465 ns (at most 0.32)
    fail rule/M7.W.2: 185 of 'Max. horizontal width of M7 : 640nm' at (176.76, 56.06) ...
    fail rule/M8.L.1: 62 of 'Minimum feature length of M8 : 40nm' at (176.33, 61.43) ...
    fail rule/M8.S.1: 52 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' ...
    fail drop/VSS: 3.2139 % (at most 3), 22.5 mV at clkbuf_leaf_185_u_butterfly.clk (91.098, 11.34)

Diagnosis and fixes
-------------------

- **M7.W.2.** The SRAM stacks of eight cuts a level have M7 pads 0.83 um
  wide across M7, whose limit is 0.64 um. Five cuts give 0.49 um (commit
  524a5ac).
- **M8.L.1 and M8.S.1.** Where an M8 strap half covered an SRAM stack pad
  of its own net, the union left steps under 40 nm. The straps now step
  around every pad that they don't cover whole (524a5ac). A geometric probe
  of M7, M8 and M9 on the new grid, rebuilt on this database, found no M7
  wider than 0.49 um and no M8 edge or spacing under 40 nm.
- **Slew.** The scan enable's nets to the rotator's delay line lost 8% of
  slew to detailed routing. repair_design now works to 20% under the slew
  and load limits, and runs in the second repair at global route too
  (524a5ac).
- **Drop on VSS.** The worst pins are clock buffers in the row just below
  buffer B's column. That row's VSS rail lies 0.276 um below the macros,
  inside the 0.27 um halo of pdngen's macro grid, which removed its stacks
  under the whole column: 28 of the rail's 39 stacks were left. A halo of
  0.1 um keeps all 39 (commit fed4928). The SRAMs themselves drop at most
  18.0 mV (``u_twiddle``) on VSS and 11.9 mV on VDD.

.. image:: images/09_route.png
   :width: 600

Layout of run 09 (M6 and M7 wires drawn).

.. image:: images/09_drop_VDD.png
   :width: 445

.. image:: images/09_drop_VSS.png
   :width: 445

Drop maps, VDD above and VSS below: white is no drop, black 21 mV (3%).
