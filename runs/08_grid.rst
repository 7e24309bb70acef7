Run 08: the drop of run 06's grid, and three grids
==================================================

Commits 5119c12 (``make drop``), 617d45a (grid B), 50dee99 (the derivation in
*Elche-PNI implementation plan*, Power). Machine of this repository, one
thread a solve.

What was run
------------

``make drop`` on two saved stages of the committed flow at 44955b1, which
has run 06's grid: the final database (``DROP_STAGE=6_final``) and the
placed one (``DROP_STAGE=3_place``, with ``DROP_REGRID=1`` for each new
grid). Cells at ``DROP_ACTIVITY=0.3`` (98 mW in all with the SRAMs) and
``DROP_IDEAL`` for the segments. The sign-off ``ir`` figures of run 06 are
from its own report.

Sign-off on run 06
------------------

The sign-off command's lines for run 06::

    fail drop/VDD: 34.659 % (at most 3), 243 mV at u_xbuf_b.bank3.u_ram (96.08, 22.416)
    fail drop/VSS: 17.129 % (at most 3), 120 mV at u_twiddle.u_ram (32.044, 34.272)

.. image:: images/06_drop_VDD.png
   :width: 445

.. image:: images/06_drop_VSS.png
   :width: 445

Drop maps of run 06, VDD above and VSS below, drawn by
``scripts/drop_map.py`` from the sign-off ``ir`` voltages: white is no
drop, black 250 mV, blue the SRAM outlines. The SRAM columns carry all of the
drop.

Diagnosis
---------

Each row makes one segment ideal and gives the drop that is left at the
worst SRAM (final database of 44955b1, same grid as run 06, uniform
activity, so the figures run higher than sign-off's).

=====================================  ==========================  ====================
Segment made ideal                     VDD at u_xbuf_b.bank3       VSS at u_twiddle
=====================================  ==========================  ====================
None                                   385 mV                      184 mV
M8 and M9 (bump to the stacks)         15 mV                       8 mV
M3 to M7 and V2 to V8 (via stacks)     248 mV                      115 mV
M4 (the SRAM pins)                     357 mV                      168 mV
M1, M2 and V1 (rails)                  369 mV                      141 mV
=====================================  ==========================  ====================

Nearly all of the drop lies in M8 and M9. The hand-built M8 straps stopped
0.54 um short of every macro, so no M8 crossed the SRAM columns, which are 25
to 33 um wide and 88 um tall. Each column hung on the M9 straps above it,
which M8 reached only in the 10 um bands above and below the columns, and
the four or six SRAMs of a column drew their 28 to 42 mA along the same
straps.

VDD is twice VSS because of one strap. Over ``u_xbuf_b`` the second VDD strap
(102.72 to 104.32 um) overlaps the macros' right edge, where pdngen removed
its stacks, so each of those SRAMs reached VDD through 28 stacks on one
strap, against 56 stacks on two straps for VSS. The buffer B column's VDD
current thus ran down a single 1.6 um strap.

Grids
-----

Each grid is derived in *Elche-PNI implementation plan* (Power) and built
on run 06's placed cells (``DROP_REGRID=1``).

=====  =======================================================  =========  =========
Grid   What changes                                             VDD        VSS
=====  =======================================================  =========  =========
A      M8 straps of 0.23 um on every rail line, over the        21.5 mV    25.6 mV
       SRAMs too; M9 of 1.6 um, 1.0 um apart; four-cut SRAM
       stacks, one-cut rail stacks
B      As A, with M9 of 1.8 um and eight-cut SRAM stacks        18.0 mV    25.7 mV
C      As B, with every M8 strap within 6 um of a bump given    19.1 mV    25.8 mV
       to the bump's net
D      As B, with VSS straps on M9 wider than VDD's             not built
E      As B, with M8 of 0.27 um for VSS and 0.19 um for VDD,    19.6 mV    24.3 mV
       and twelve-cut SRAM stacks (on run 09's global route)
=====  =======================================================  =========  =========

Grid B was built first (commit 617d45a, run 09). On run 09's global-route
database, where grid B gave 18.0 and 25.8 mV, grid E gave 19.6 and 24.3 mV:
it moves M8 from VDD to VSS, the rail that limits, and adds cuts where the
SRAM stacks took twice their budget. Its global route on the same cells has
no overflow, with M5 to M7 below 8% used. Grid E is the one built from then
on. Grid C shows that the
drop near the bumps is not what limits: the SRAM columns' current crosses
25 to 50 um of mesh. Grid D, which would have moved M9 width from VDD to
VSS, could not be built with pdngen, which made VSS straps of the wrong
width when the nets had stripes of their own.

The segments of grid B at its worst SRAMs:

=====================================  ==========================  ====================
Segment made ideal                     VDD at u_xbuf_a.bank1       VSS at u_twiddle
=====================================  ==========================  ====================
None                                   18.0 mV                     25.7 mV
M8 and M9                              4.4 mV                      4.3 mV
M3 to M7 and V2 to V8                  12.4 mV                     16.9 mV
M4                                     15.6 mV                     23.6 mV
M1, M2 and V1                          17.2 mV                     21.4 mV
=====================================  ==========================  ====================

The mesh still takes 14 to 21 mV against its budget of 12 mV, and the SRAM
stacks 6 to 9 mV against 4 mV. With each layer alone made ideal, grid B's
VSS drop at ``u_twiddle`` was 11.1 mV (M9), 12.2 mV (M8) and 22.1 mV (V8):
M8 and M9 share the mesh's part about evenly, so neither a wider M9 nor a
denser M8 alone can take it under budget, and both are at their limits (M9
at 2.0 um and 1.0 um spacing, M8 on every rail line).
