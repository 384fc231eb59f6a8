Releases
========

A release is Cianjur-PF as chip integration receives it: the base layout of
``cianjur_pf`` and its metal-only steppings, each with its views. Release
1.2 has three steppings: the base, B0 on the routed base, and B1 on the
routed B0. Everything
in a release is built again from its commit and the installed tools, so the
release holds sources and scripts, and the views are written by ``make``.
Not every copy of the repository carries its tags, so each release is named
here by its commit.

======= ========= ======= ================================================
Release Commit    Tag     Content
======= ========= ======= ================================================
1.0     454a75e   v1.0    base, B0 routed anew on every signal layer
1.1     5bf498e   v1.1    base as in 1.0, B0 routed only on its changed
                          nets, hand-off SDCs for each corner
1.2     c540c62   v1.2    base and B0 as in 1.1, B1 with the register
                          port's reset fix on the routed B0
======= ========= ======= ================================================

The base layout is the same in every release: its RTL, constraints and
layout scripts did not change, and each rebuild repeats every sign-off
figure of 1.0's. B0 is the same in 1.1 and 1.2.

Contents
--------

+-----------------------+-----------------------------------------------+
| Path                  | Contents                                      |
+=======================+===============================================+
| ``rtl/``, ``macros/`` | RTL, one module per file, and the SRAM models |
+-----------------------+-----------------------------------------------+
| ``tb/``, ``model/``,  | testbench, reference model and the directed   |
| ``tests/cases/``      | cases that the model generates                |
+-----------------------+-----------------------------------------------+
| ``constraints/``      | SDC for the ``func``, ``shift`` and           |
|                       | ``capture`` modes, as sign-off reads them     |
+-----------------------+-----------------------------------------------+
| ``flow/``             | synthesis settings, floorplan with the fixed  |
|                       | outline, grid, scan, spares, clock tree,      |
|                       | routing, timing ECO and hand-off scripts      |
+-----------------------+-----------------------------------------------+
| ``eco/``              | B0 and B1: RTL and bench patches, change      |
|                       | scripts on the routed base and on the         |
|                       | routed B0                                     |
+-----------------------+-----------------------------------------------+
| ``checks/``           | own checks of what sign-off does not measure  |
+-----------------------+-----------------------------------------------+
| ``signoff/``          | sign-off configurations of the three          |
|                       | steppings and the locked limits               |
+-----------------------+-----------------------------------------------+
| ``tools/``            | everything that names the synthesis, layout,  |
|                       | simulation and equivalence tools              |
+-----------------------+-----------------------------------------------+
| ``doc/``              | specification, interface, integration notes,  |
|                       | design review, verification                   |
+-----------------------+-----------------------------------------------+
| ``runs/``             | run records, run table and pictures           |
+-----------------------+-----------------------------------------------+

Views
-----

Each stepping has the same set of views, written by one target into its own
folder. The integration notes give the corner of each.

============== ===================== ===========================================
Stepping       Target                Folder
============== ===================== ===========================================
Base           ``make handoff``      ``build/handoff``
B0             ``make b0-handoff``   ``build/b0/handoff``
B1             ``make b1-handoff``   ``build/b1/handoff``
============== ===================== ===========================================

Each folder holds the GDS, the LEF abstract, Liberty at the slow and fast
corners, the final netlist, the parasitics and one stand-alone SDC for each
mode and corner. ``make check-handoff-timing``,
``make b0-check-handoff-timing`` and ``make b1-check-handoff-timing`` time
each SDC at its corner with the netlist and parasitics beside the sign-off
figures.

Rebuilding
----------

You need the installed ``signoff`` command, the tools listed in
``tools/README.rst`` and the ASAP7 platform of the installed
OpenROAD-flow-scripts. From a clean checkout of the release commit with an
empty ``build`` folder::

    make signoff

runs synthesis, the layout to GDS, the whole sign-off of the base, the own
checks, the base's views and their checks, then for B0 and then B1 the
metal-only change, the layer comparison, the sign-off, the own checks and
the views. The erratum's workaround run is checked on all three. To run sign-off
with the release bars, under which nothing may be open::

    make signoff SIGNOFF_ARGS=--release

A release with a listed miss (``signoff/pending``) passes sign-off but not
the release bars, which allow nothing open. Releases 1.1 and 1.2 have one,
the register access caught by a core reset on the base and B0 (see the
verification plan, Listed misses, and the integration notes, Errata). B1
corrects it.

A single view is rebuilt by its stage target (``make final`` for the base's
GDS, DEF, netlist and SPEF, ``make b0`` for B0's, ``make b1`` for B1's),
and the views by the hand-off targets above. A stage is redone only when
the content of its inputs changes.

Earlier releases
----------------

Each earlier release is rebuilt from its own commit, checked out into a
folder of its own with an empty ``build`` folder, by ``make signoff``:

======= ========= =================================================== ========
Release Commit    What ``make signoff`` builds and signs off          Runs
======= ========= =================================================== ========
1.1     5bf498e   base and B0, with one SDC for each mode and corner  r17, r18
1.0     454a75e   base and 1.0's B0, with one SDC for each mode       r14, r15
======= ========= =================================================== ========

Release 1.0's B0 routes every signal net anew and changes thirteen masks
(M1 to M7 and V1 to V6), where later releases change nine. In its checkout,
``make b0`` builds the base and then 1.0's B0 alone, ``make b0-signoff``
signs it off against 1.0's B0 configuration, and ``make b0-handoff`` writes
its views. Neither earlier release has B1.
