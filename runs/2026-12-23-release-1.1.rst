.. ==========================================================================
.. 2026-12-23-release-1.1.rst -- release 1.1 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.1
=====================================

Release 1.1 takes its figures from one clone of the repository with
``build/`` linked to an empty folder. ``make signoff SIGNOFF_FLAGS=--record``
at commit ``a3190d1`` built the partition and gave SIGNOFF PASS for
``bis_view``, then stopped at the top on a make rule (the hand-off's rule
made the ECO's final netlist depend on a database that no rule named). The
rule was fixed in commit ``a9d7bf1``, which changes no design input, and the
rest of ``make signoff`` was run in the same clone: ``make top-signoff
SIGNOFF_FLAGS=--record`` and then ``make checks``.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record`` (a3190d1)    30 min 10 s   SIGNOFF PASS bis_view, 29 passed; stopped at the
                                                                   top on the make rule
``signoff run signoff/bis_view.toml --release``      6 min 43 s    ``SIGNOFF PASS bis_view: 30 passed``
``make top-signoff SIGNOFF_FLAGS=--record``          101 min 45 s  ``SIGNOFF PASS odell_bis: 31 passed``, with
(a9d7bf1)                                                          ``frozen``; DRC ran slower than at release 1.0
``make checks``                                      not finished  started after the top's sign-off
``signoff run signoff/odell_bis.toml --release``     not run       no time left in the session
``make handoff``                                     not run       no time left in the session
==================================================== ============= ==================================================

2. Figures
==========

The top's frozen figures are cells_added 123, cells_removed 46,
cells_resized 0, cells_moved 0 and nets_rerouted 258. Its slack is func
+1.258 / +0.090 ns (estimate on the partition's timing views), as at
release 1.0. Power at the workload run is 129.36 mW at the top and 17.32 mW
a partition. The bench runs took 45 s in all at the top (a note of
sign-off, over its 40 s). Coverage and mutants: top 26 of 30 and 20 of 20
with the four known survivors, partition 30 of 30 and 20 of 20.

3. Partition Checksums
======================

The partition's GDS, LEF and Liberty views rebuilt from ``a3190d1`` and from
release 1.0's commit have the checksums of the release 1.0 record (GDS
``ca8e7607...``, LEF ``81d8a26f...``, slow Liberty ``d9093ef5...``, typical
``dd2b6a88...``, fast ``ecb7439c...``), and its synthesized netlist is
byte-identical (``08a37fb4...``). The release 1.0 top rebuilt by ``make
release-1.0`` has release 1.0's GDS checksum (``1baf5891...``).

4. Open
=======

The top's release bars, ``make handoff`` and the project's checks on the
patched top did not finish within the session and stay open.
