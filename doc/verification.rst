Elche-PNI verification
======================

This page says how the block is verified: the testbench, its runs, and what
the mutant draws of the sign-off command show. The sign-off command itself
(``signoff``) judges the bench on the RTL and on both netlists, coverage,
mutants, equivalence, crossings, timing, layout and power; the project's
own checks are listed in the README.

Testbench
---------

The testbench ``tb/elche_pni_tb.sv`` plays vector files that the reference
model writes (``make vectors`` runs ``tests/cases/scenarios.py``) and compares
every output port at every edge of its clock. ``design.json`` names five
runs.

=============  ==============================================================
Run            What it covers
=============  ==============================================================
``workload``   Tables loaded over the ring at 50 MHz, then R = 10 at full
               input rate, with the block-cycle and underflow figures
``stream``     Gaps, sync, register changes while running, re-enable,
               underflow at R = 8, saturation
``ring``       Register and table accesses, forwarding, deferred mask
               accesses, table errors while enabled, a ramp across the
               matrix rounding
``resets``     Each reset alone and both, in mid-traffic and in each phase
               of a transfer
``rounding``   A mask found by search that puts one overlap sum of block 1
               one below a rounding step, then R = 10 until the Farrow has
               used that phase sample
=============  ==============================================================

The ``rounding`` run checks that the overlap tail is stored rounded down, as
the *Window and overlap-add* section of the interface specification defines
it. A tail rounded up differs only where the product wb × xr(n + 256) is odd,
and it changes a phase sample of the next block only when that sample's
overlap sum sits one below a multiple of 2\ :sup:`16`. For each n this
allows exactly one difference between xr(n + 256) of block 0 and xr(n) of
block 1. The smallest is 879, at n = 61 and n = 195, while the masks of the
``workload`` and ``stream`` runs keep every xr within ±150. The search
``tests/cases/rounding_search.py`` models the rounded-up tail on the
reference model, sets 26 bins of a Lorentzian mask with a full-scale peak so
that n = 61 meets its difference, and writes ``tests/cases/rounding_case.py``.
Before it writes the case, it generates the run with both tails and requires
that outputs differ (16 samples do). Run the search again if the model or
the twiddle table changes, because ``make vectors`` stops when the committed
mask no longer puts the sample on the step.

Clock gates
-----------

Every SRAM clock and six register groups are gated in release 1.1 (see
*Elche-PNI implementation plan*, Workload power). A gate changes no port, so
the testbench alone cannot tell a gate that opens too often from a correct
one. The RTL carries two assertions for each gated group, on the ungated
clock. The ``*_held`` assertion checks that the group's next state equals its
present state whenever the gate is closed, and the ``*_needed`` assertion
checks that the gate is open only in a cycle with one of its conditions. Each
SRAM wrapper checks that its gate opens only on a read or a write
(``sram_gate_needed``). The testbench fails on any failed assertion.

=====================  ==============================================================
Target                 What it shows
=====================  ==============================================================
``gate-bad``           Three patched copies of the RTL, each run through the five
                       bench runs: the register file's access group tied open, the
                       256x32 wrappers' access tied high, and the overlap-add stage-9
                       enable opened in every cycle without a stage-9 word. Every run
                       of each copy stops on the named assertion, with no mismatch.
``duty``               The workload with a monitor bound into the design
                       (``tests/duty/``). It prints each SRAM's access duty and each
                       register group's load duty, and fails when a macro sees more
                       clock edges than accesses.
``duty-bad``           The ``duty`` run on a copy whose 256x32 gates have their
                       enable tied high inside the gate. No assertion sees that
                       change, and the run fails on ``u_mask`` and ``u_twiddle``.
``sram-free-run``      The five bench runs on a copy with every SRAM gate's test
                       enable tied high, so that each macro sees every edge as in
                       release 1.0 and the model gives an unknown word on each idle
                       one. Every run passes, so no reader takes ``rd_out`` later
                       than the cycle after its access.
=====================  ==============================================================

A stopped macro holds ``rd_out``, where the model gives an unknown word on
an idle edge. The four-state run (``make fourstate``) therefore no longer
shows a read of a stale word. It never read an SRAM in 1.0 either, since it
starts nothing, so ``sram-free-run`` takes that place.


These figures come from ``signoff run signoff/elche_pni.toml --only
design,bench,coverage,mutants``. Release 1.0's came from commit c953572 and
release 1.1's from commits c1c76ee and 67f7f1e, which both gave 99.8% of the RTL lines and
97.2% of its branches.

==============  ====================  ========================  =========
Draw            All modules           Control logic             Release
==============  ====================  ========================  =========
Default         30 of 30 caught       19 of 20 caught           1.0
``--seed 2``    30 of 30 caught       20 of 20 caught           1.0
Default         29 of 30 caught       19 of 20 caught           1.1
==============  ====================  ========================  =========

Before the ``rounding`` run was added, the seed-2 draw left one survivor in
``pni_ola`` (29 of 30, from ``--only mutants --seed 2`` at commit 44955b1).
It adds one to ``late_product``, so the tail is rounded up, and the
``rounding`` run now catches it with 16 output mismatches.

The 1.0 survivor of the default draw inverts the enable that captures the
request address in ``pni_regs``, so the address register loads in every
cycle except the capture. The ring side loads the request word only when a
transfer starts and holds it while ``req`` is high, so every use reads the
same address and no legal ring traffic can show the change. It stays a
survivor. In 1.1 the draw moved and no longer picks it.

The 1.1 default draw leaves two survivors, both in clock gates, which the
command draws with the assertions left out:

- Survivor 10 holds the enable of ``u_twiddle``'s gate at 1, so the macro
  sees every edge. The access, and so every port, is unchanged. ``make
  duty-bad`` shows the duty run failing on this change.
- Survivor 109 inverts ``valid_q[9]`` in the overlap-add stage-9 enable, so
  the gate opens in every cycle without a stage-9 word. The term is needed
  by the gate rule, but stage-9 words come in runs of 256, where
  ``valid_q[7]`` or ``valid_q[10]`` is high too, so no port changes. The
  ``stage9_needed`` assertion stops all five runs on it (``make
  gate-bad``).
