.. ==========================================================================
.. 2026-12-23-top-signoff-open.rst -- whole sign-off of the routed top
.. ==========================================================================

=====================================
Top Level, Whole Sign-off Open
=====================================

The routed top ``odell_bis``, with the four routed partitions as hardened
blocks, was judged by a whole sign-off run with ``--record``. An earlier
whole run had failed ``clocks`` (shift-mode port skew of the ``scan_clk``
port registers, 1.755 ns against 1.2 ns) and ``electrical`` (4 slew and 6
capacitance pins on repair buffers). The flow was rebuilt with the top's
changed clock tree and repair, and the run gave SIGNOFF OPEN: every check
passes, ``levels`` included, except ``constrained``, whose item
``endpoints/shift`` is listed in ``signoff/pending``::

   OPEN  constrained  endpoints/shift: 8 endpoints are unconstrained:
                      scan_out[0] .. scan_out[7]

The main figures are given in the following table.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup slack, worst              +1.444 ns
Hold slack, worst               +0.061 ns
Die                             4,134.24 x 1,341.90 um
Placed cells, top               43,263
Cells, all levels               74,719
Power (typical, workload)       129.8 mW
Static IR drop                  0.076%
DRC markers                     0
=============================== ==========================================

The stage scripts of the top were still being edited when this run was
started, so the committed flow was not rebuilt and judged again from a clean
checkout; ``make signoff`` does that and has not been run whole.
