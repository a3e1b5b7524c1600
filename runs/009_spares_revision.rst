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
