Release 1.0
===========

Release 1.0 is Cianjur-PF as chip integration receives it: the base layout
of ``cianjur_pf`` and its metal-only B0 respin, each with its views. The
release commit is tagged ``v1.0``. Everything in it is built again from that
commit and the installed tools, so the release holds sources and scripts,
and the views are written by ``make``.

Contents
--------

================================ =============================================
Path                             Contents
================================ =============================================
``rtl/``, ``macros/``            RTL, one module per file, and the SRAM models
``tb/``, ``model/``,             testbench, reference model and the directed
``tests/cases/``                 cases that the model generates
``constraints/``                 SDC for the ``func``, ``shift`` and
                                 ``capture`` modes, as sign-off reads them
``flow/``                        synthesis settings, floorplan with the fixed
                                 outline, grid, scan, spares, clock tree,
                                 routing, timing ECO and hand-off scripts
``eco/``                         B0: RTL and bench patches, change scripts on
                                 the routed base
``checks/``                      own checks of what sign-off does not measure
``signoff/``                     sign-off configurations of both revisions
                                 and the locked limits
``tools/``                       everything that names the synthesis, layout,
                                 simulation and equivalence tools
``doc/``                         specification, interface, integration notes,
                                 design review, verification
``runs/``                        run records, run table and pictures
================================ =============================================

Views
-----

Each revision has the same set of views, written by one target into its own
folder. The integration notes give the corner of each.

============== ===================== ===========================================
Revision       Target                Folder
============== ===================== ===========================================
Base           ``make handoff``      ``build/handoff``
B0             ``make b0-handoff``   ``build/b0/handoff``
============== ===================== ===========================================

Each folder holds the GDS, the LEF abstract, Liberty at the slow and fast
corners, the final netlist, the parasitics and one stand-alone SDC for each
mode. ``make check-handoff-timing`` and ``make b0-check-handoff-timing`` time
each SDC with the netlist and parasitics beside the sign-off figures.

Rebuilding
----------

You need the installed ``signoff`` command, the tools listed in
``tools/README.rst`` and the ASAP7 platform of the installed
OpenROAD-flow-scripts. From a clean checkout of ``v1.0`` with an empty
``build`` folder::

    make signoff

runs synthesis, the layout to GDS, the whole sign-off of the base, the own
checks, the base's views and their checks, then B0's layout, the layer
comparison, B0's sign-off, its own checks and its views. To run sign-off
with the release bars, under which nothing may be open::

    make signoff SIGNOFF_ARGS=--release

A single view is rebuilt by its stage target (``make final`` for the base's
GDS, DEF, netlist and SPEF, ``make b0`` for B0's), and the views by the two
hand-off targets above. A stage is redone only when the content of its
inputs changes.
