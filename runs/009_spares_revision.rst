Release 1.2: spare cells and a revision register
================================================

Reason for the RTL change
-------------------------

The RTL of release 1.1 was frozen at commit ``76dff5a`` and signed off at
commit ``471bc1d`` (run 19). A review of that release found two gaps that a
block handed to chip integration must not have:

- The layout holds no spare cell, so any later change of function needs a new
  layout of every layer.
- Software cannot tell one release of the engine from another.

The freeze is lifted for the ``ID`` register alone (interface document,
section "Registers"), whose release fields come from revision tie pairs that
a later release can change with metal. Nothing else in the RTL changes. The
RTL is frozen again once release 1.2's first full sign-off run has run.

Release 1.1 rebuilt
-------------------

Run 20 was ``make signoff`` from a clean checkout of release 1.1's commit
``471bc1d``, beside the same limits, with an empty build folder and the
sign-off command's version 1.6d. Every figure that run 19 recorded in
``runs/signoff.csv`` came out the same to the digits recorded (15 of the
tile, 17 of the top), and the project's own checks passed:

.. code-block:: none

   SIGNOFF FAIL mde_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mde_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   own-checks PASS: 10 targets

``record`` fails because the ``runs/signoff.csv`` of commit ``471bc1d`` still
holds release 1.0's figures: run 19 wrote release 1.1's with ``--record``,
and they were committed after it. ``levels`` of the top follows from the
tile's failed run. Release 1.1 therefore rebuilds to its signed-off figures
from its own commit, and a sign-off of that commit passes only with
``--record``, as run 19 did.

RTL and testbench
-----------------

``cfg_ahb`` reads ``ID`` through the same registered read path as every
other register. ``DESIGN_CODE`` is a constant, and each bit of ``MAJOR`` and
``MINOR`` comes from a ``revision_bit`` wrapper whose two tie cells synthesis
keeps. In the synthesized top each connected tie output drives an input of
the read multiplexer (an ``AO32``, ``AO332`` or ``AND3`` gate) whose logic
reaches the ``ahb_hrdata`` register of its bit, so the constant is not folded
into the logic. The top grew by 102 cells, 32 of them the pairs' ties; the
tile's netlist is the same as release 1.1's, byte for byte.

The testbench checks ``ID`` against the model, a write to it, a read in the
first cycle after an AHB reset (two wait states in every run) and a read
during a core reset (no wait state). The unmapped address list has ``0x14C``
in place of ``0x148``. ``make revision-fault`` flips the revision tie pair of
``MINOR`` bit 0 in a copy of the RTL, and the ``regs`` run then fails as it
must: ``MISMATCH: ID: register 148 reads 4d440103, expected 4d440102``.

.. list-table:: Testbench figures, sign-off's bench, coverage and mutants checks
   :header-rows: 1

   * - Level
     - Runs
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``mde_tile``
     - 13 of 13
     - 139 of 139
     - 56 of 56
     - 30 of 30
     - 19 of 20
   * - ``mde_top``
     - 14 of 14
     - 693 of 693
     - 289 of 289
     - 30 of 30
     - 20 of 20

The tile's survivor is release 1.1's, the rate term's lambda register loading
in every cycle, which the mutant 103 proof shows changes no output. One of
the top's mutants falls on the new read of ``ID`` and is caught by ``regs``.
