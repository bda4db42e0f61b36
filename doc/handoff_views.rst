.. ==========================================================================
.. handoff_views.rst -- hand-off views of both levels
.. ==========================================================================

12. Hand-off Views
==================

Each level is handed over as one set of files, which ``make handoff`` writes
into ``build/handoff/bis_view`` and ``build/handoff/odell_bis`` from the
routed views of the flow. The chip integrator reads the set of
``odell_bis``, and the top reads the set of ``bis_view`` for its four
partitions. No file of a set is committed. ``make handoff`` writes only the
files whose inputs have changed, and then reads both sets back
(Section 12.4).

By default the sets are made from the flow's own outputs in
``build/bis_view`` and ``build/odell_bis``. ``HANDOFF_VIEW_FINAL``,
``HANDOFF_VIEW_ABSTRACT``, ``HANDOFF_TOP_FINAL`` and ``HANDOFF_TOP_DB`` on the
make command line name other routed views, and a set is written again when
they change.

12.1 Files
----------

The files of each set are listed in the following table, where ``LEVEL``
stands for ``bis_view`` or ``odell_bis``, ``CORNER`` for ``slow``, ``typ``
and ``fast``, and ``MODE`` for ``func`` and ``shift``.

======================= ============== ========================================== ===============================================
File                    Form           Content                                    Made by
======================= ============== ========================================== ===============================================
``LEVEL.gds``           GDSII          Layout with every cell and SRAM drawn in,  Copy of the flow's merged GDS
                                       and the top with the partitions' layout
``LEVEL.lef``           LEF            Outline, signal and supply pins with their The partition's is the flow's abstract. The
                                       antenna figures, and every layer in use    top's is written from its routed database in
                                       blocked over the whole outline             the same way.
``LEVEL_CORNER.lib``    Liberty        One cell with the port checks, output and  Written from the routed database and its
                                       combinational arcs of both modes, clock    parasitics, one corner a session (Section 12.3)
                                       tree delays, pin loads and limits
``LEVEL.v``             Verilog        Gate-level netlist without fill cells. The Copy of the flow's netlist
                                       top holds the partitions as cells.
``LEVEL_pwr.v``         Verilog        The same netlist with the supply pins of   Written from the routed database
                                       every instance (``VDD!``, ``VSS!`` and
                                       ``VDDARRAY!`` on the SRAMs)
``LEVEL_CORNER.spef``   SPEF           Extracted parasitics with coupling         Copy of the flow's extraction
                                       capacitance
``LEVEL_MODE.sdc``      SDC            Constraints of one mode that stand alone   Written from the routed netlist (Section 12.2)
``manifest.tsv``        tab-separated  One row for each file above                Written from a record that each file's rule
                                                                                  keeps
======================= ============== ========================================== ===============================================

The partition's LEF blocks Metal1 to TopMetal1 and has its supply pins on
TopMetal1. The top's blocks Metal1 to TopMetal2 and has its supply pins on
TopMetal2.

Each row of the manifest gives the file's name, its content, the file it
was made from, the commit (``git rev-parse HEAD``) and whether the work tree
held uncommitted changes when it was written, the make target, and its
SHA-256 checksum.

The flow extracts the top with the kit's nominal rules, and scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one. The
typical corner's scale is 1.00, so the top's ``odell_bis_typ.spef`` is its
nominal extraction. Resistance is nominal at every corner of both levels.

12.2 Constraints
----------------

The constraints of each mode are written by OpenROAD, as sign-off reads
them. The session reads the routed netlist with the kit's Liberty and the
parasitics of the slow and fast corners, then the project's constraints of
the mode as the flow reads them behind the built clock tree, with every
clock propagated, and writes them with ``write_sdc``. The parasitics are read
first, because the port budgets are measured on them. In a session of the
router the partition's shift budgets took an SRAM clock pin
(``u_line_odd.u_macro/A_CLK``) as their reference, which sign-off does not
count among the clock's registers, so the router does not write these
files.

The written file holds plain SDC commands only. Every budget that counts
from the mean clock arrival (Section 3.1) is written against the clock with
``-reference_pin`` on the clock pin of the register nearest that mean at the
slow and fast corners together. The loops, wildcards and the common file of
drive, load and derates are written out port by port. What the written file
leaves out is given in the following table.

=========================================== ====================================================================
Item                                        In the written file
=========================================== ====================================================================
Comments                                    None. The reason for each case analysis and exception stays in the
                                            project's constraints (``constraints/LEVEL_MODE.sdc``).
Reference register of each budget           Fixed for every corner. Sign-off chooses it again at each corner.
Units                                       Not stated. Times are in ns and loads in pF, as in the kit's Liberty.
Derates                                     ``set_timing_derate -early 0.95`` and ``-late 1.05``, without
                                            ``-cell_delay`` or ``-net_delay``, which applies them to both
Other mode                                  Absent. Each mode's file is read alone.
Wire estimates, cells not to use            Absent, since they are not constraints
=========================================== ====================================================================

Read in OpenROAD one corner a session, as sign-off reads them, the written
files and the project's constraints gave equal worst setup and hold slacks
in both modes at the slow and fast corners on both levels. The worst port
paths differed by at most 1.7 ps, from the reference register that each
corner chooses (2026-12-23, commit a3ac565, on the views of Section 12.4).
The constraints are the same at commit 51d497b.

12.3 Timing Views
-----------------

The timing views of both levels are written one corner a session, because
with several corners loaded the fast view takes the slow corner's delays.
They are written from constraints that define every clock of both modes and
leave ``scan_mode`` and ``scan_en`` free, and without port drivers, which the
parent times itself. Each view therefore holds checks and output arcs
against the functional clocks and against ``scan_clk``. The top's views read
the partitions by their views in the partition's set. The parent selects one
mode by its own constraints and holds the clock pins of the other mode at 0,
as the top does for its partitions.

The arcs that each level's views hold by clock are given in the following
table, as counted by the read-back (Section 12.4) on the sets of that
section. The counts are equal at the three corners.

============= ============================ ============= =====================
Level         Clock                        Setup checks  Clock-to-output arcs
============= ============================ ============= =====================
``bis_view``  ``core_clk``                 85            32
``bis_view``  ``cam_clk``                  16            2
``bis_view``  ``scan_clk``                 97            34
``odell_bis`` ``core_clk``                 35            18
``odell_bis`` ``cam0_clk`` to ``cam3_clk`` 15 each       none
``odell_bis`` ``host_clk``                 22            70
``odell_bis`` ``scan_clk``                 101           88
============= ============================ ============= =====================

``strip_clk`` leaves the top's view as a combinational arc from
``host_clk`` and from ``scan_clk``, and the parent creates it as a generated
clock on its own pin.

12.4 Read-back
--------------

``make handoff`` ends by reading each set in one fresh OpenSTA session
(``sta``) for each mode and corner, twelve sessions, four at a time. A
session reads the set's netlist, parasitics and constraints, the kit's cell
and SRAM Liberty of its corner, and for the top the partition's timing
views from the partition's set, and nothing else. A session fails for any
of the causes in the following table.

============================================= ===========================================================
Cause                                         Seen as
============================================= ===========================================================
A file is missing, or a read ends in an error ``FAIL read``
A read warns, as the timer does of a name     ``FAIL unmatched`` for a name, ``FAIL read`` otherwise
that matches nothing
The constraints source a file or call a       ``FAIL read``. The session has no ``source`` while it reads
procedure of the sign-off helper              the constraints, and no helper.
A loaded net has no parasitics                ``FAIL parasitics``
An endpoint that no setup check or path       ``FAIL unconstrained``
bound times
Several clocks on a register, a loop, or a    ``FAIL setup``
faulty generated clock
A warning or error anywhere in the log        The make rule fails the session.
============================================= ===========================================================

The timer lists some endpoints as unconstrained that pass, because a path
bound or one of their checks times them. These are the synchronizers behind
asynchronous inputs and the partition pins whose views also check them
against the other mode's clock. Ports that a path bound times in place of a
port delay, and the partition clock pins of the other mode, are listed as
notes. A further session for each level reads its three timing views and
fails unless each holds setup checks against every clock of both modes,
output arcs from the clocks that drive outputs, and exactly the signal pins
of its LEF.

``make handoff-bad`` reads a small set whose constraints name a port that
its netlist lacks (``tests/cases/handoff_bad``). It passes only when the
session refuses the set for that name::

   FAIL unmatched: constraints: Warning 366: constraints.sdc line 19, port 'frame_sync' not found.

The read-back of ``make handoff`` on 2026-12-23 at commit 51d497b, with
uncommitted changes in the work tree, is given in the following table. It
ran on copies of the flow's routed views of that day, in which the top was
routed with the partition's views of both modes. The slacks are the worst
of each session. Those of the top rest on the partition's timing views and
are estimates.

============= ======= ======== ================ ================ ========
Level         Mode    Corner   Setup slack (ns) Hold slack (ns)  Result
============= ======= ======== ================ ================ ========
``bis_view``  func    slow     +1.773           +0.197           pass
``bis_view``  func    typ      +3.359           +0.101           pass
``bis_view``  func    fast     +3.687           +0.043           pass
``bis_view``  shift   slow     +18.073          +0.197           pass
``bis_view``  shift   typ      +18.389          +0.101           pass
``bis_view``  shift   fast     +18.558          +0.043           pass
``odell_bis`` func    slow     +1.039           +0.228           pass
``odell_bis`` func    typ      +3.287           +0.136           pass
``odell_bis`` func    fast     +3.896           +0.085           pass
``odell_bis`` shift   slow     +11.040          +0.175           pass
``odell_bis`` shift   typ      +12.917          +0.123           pass
``odell_bis`` shift   fast     +13.942          +0.057           pass
============= ======= ======== ================ ================ ========

The same read-back failed the top's earlier set (commit cff3a29), whose
partition views held the functional mode only. In shift it found
``scan_out[0]`` to ``scan_out[7]`` unconstrained, with the partitions'
``scan_in[0]`` pins and the synchronizers of their ``cam_alive`` outputs,
and the view session found no ``scan_clk`` arcs.

Writing and reading both sets took 105 s, and a second ``make handoff``,
which wrote nothing and read both sets back, took 28 s (same run). The
sessions' logs are in ``build/handoff/read_back``, with one line a session
in ``summary.txt``.

12.5 What the Views Leave Out
-----------------------------

What each view leaves out is given in the following table.

==================== ==========================================================================================
View                 Left out
==================== ==========================================================================================
GDS                  Metal fill, which the flow does not insert
LEF                  Every shape inside the outline, since each layer is blocked whole
Timing views         Paths inside the level, path exceptions given with ``-through`` or ``-to`` (the views
                     are then tighter than the level), and power tables. The top's view cannot show that
                     ``u_view0/seam_offset`` is tied to 0.
Netlists             Fill cells. The plain netlist has no supply pins.
Parasitics           Corner resistance. Only the capacitance is scaled by corner.
Constraints          The items of Section 12.2
==================== ==========================================================================================
