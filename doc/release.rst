Releases
========

A release is Cianjur-PF as chip integration receives it: the base layout of
``cianjur_pf``, its metal-only steppings and its full-layer steppings, each
with its views. Release 1.3 has four steppings: the base, B0 on the routed
base, B1 on the routed B0, and C0, the 1.0 GHz grade, which carries B1's
function on new layers in the base's die. Release 1.4 adds C1, which does
C0's work at 1.0 GHz for less power, and new shift SDCs for every stepping.
Everything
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
1.3     26e00fe   v1.3    base, B0 and B1 as in 1.2, C0 with B1's RTL
                          closed at 1.0 GHz
1.4     none yet  none    base, B0, B1 and C0 as in 1.3 with new shift
                          SDCs, C1 with C0's RTL clock-gated for power
======= ========= ======= ================================================

Release 1.4 gets its commit and tag once all five steppings have been
rebuilt and signed off from a clean clone of one commit. ``make signoff``
on a fresh clone of 428bc3c rebuilt and signed off the base, B0, B1 and C0
(runs r30 to r33, every recorded figure as in 1.3), but C0's views and C1's
part did not run in the time a session leaves; C1 was rebuilt alone from a
clean clone in run r29. Until the rebuild is complete C1's figures come from runs r28 and
r29.

The base layout is the same in every release: its RTL, constraints and
layout scripts did not change, and each rebuild repeats every sign-off
figure of 1.0's. B0 is the same in 1.1 and 1.2, and the base, B0 and B1 of
1.3 are those of 1.2.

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
|                       | ``capture`` modes, as sign-off reads them,    |
|                       | and in ``constraints/c0/`` C0's budget file   |
|                       | and its four modes                            |
+-----------------------+-----------------------------------------------+
| ``flow/``             | synthesis settings, floorplan with the fixed  |
|                       | outline, grid, scan, spares, clock tree,      |
|                       | routing, timing ECO and hand-off scripts      |
+-----------------------+-----------------------------------------------+
| ``eco/``              | B0 and B1: RTL and bench patches, change      |
|                       | scripts on the routed base and on the         |
|                       | routed B0                                     |
+-----------------------+-----------------------------------------------+
| ``c0/``               | C0: make rules, design description, layout    |
|                       | settings, macro placement and RTL patches     |
|                       | (none at present)                             |
+-----------------------+-----------------------------------------------+
| ``c1/``               | C1: make rules, RTL patches, layout settings, |
|                       | power measurement and savings model,          |
|                       | side-by-side bench, proofs against C0         |
+-----------------------+-----------------------------------------------+
| ``checks/``           | own checks of what sign-off does not measure  |
+-----------------------+-----------------------------------------------+
| ``signoff/``          | sign-off configurations of the five           |
|                       | steppings, the locked limits of the base and  |
|                       | C0's and C1's own locked limits               |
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

Each stepping's views are written by one target into its own folder. The
integration notes give the corner of each.

============== ===================== ===========================================
Stepping       Target                Folder
============== ===================== ===========================================
Base           ``make handoff``      ``build/handoff``
B0             ``make b0-handoff``   ``build/b0/handoff``
B1             ``make b1-handoff``   ``build/b1/handoff``
C0             ``make c0-handoff``   ``build/c0/handoff``
C1             ``make c1-handoff``   ``build/c1/handoff``
============== ===================== ===========================================

Each folder holds the GDS, the LEF abstract, Liberty at the slow and fast
corners, the final netlist, the parasitics and one stand-alone SDC for each
mode and corner. The base, B0 and B1 have six SDCs, for ``func``, ``shift``
and ``capture``. C0 and C1 have eight, because they add ``at_speed``.
``make check-handoff-timing`` and the ``b0-``, ``b1-``, ``c0-`` and ``c1-``
targets of the same name time each SDC at its corner with the netlist and
parasitics, and compare the worst slacks and the checks timed with
sign-off's. From release 1.4 each ``shift`` SDC sets the clock gates' SE
pins to don't-care, so that a stand-alone timer clocks the registers behind
the gates (integration notes, Timing budgets).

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
the views. The erratum's workaround run is checked on all three. C0 follows
with its RTL copy, synthesis and layout to GDS, its sign-off against
``signoff/cianjur_pf_c0.toml``, its own checks and its views, and C1 follows
in the same way against ``signoff/cianjur_pf_c1.toml``, its own checks
adding the side-by-side run and the proofs against C0's RTL. To run sign-off
with the release bars, under which nothing may be open::

    make signoff SIGNOFF_ARGS=--release

A release with a listed miss (``signoff/pending``) passes sign-off but not
the release bars, which allow nothing open. Releases 1.1, 1.2 and 1.3 have
one, the register access caught by a core reset on the base and B0 (see the
verification plan, Listed misses, and the integration notes, Errata). B1
corrects it, and C0 carries B1's correction.

A single view is rebuilt by its stage target (``make final`` for the base's
GDS, DEF, netlist and SPEF, ``make b0`` for B0's, ``make b1`` for B1's),
and the views by the hand-off targets above. A stage is redone only when
the content of its inputs changes.

C0 has targets of its own for each stage. ``make c0-rtl`` copies B1's RTL
and bench into ``build/c0/rtl`` and ``build/c0/tb`` and applies C0's
patches. ``make c0-synth``, ``make c0-place`` and ``make c0-final`` (or
``make c0``) build its layout, ``make c0-signoff`` signs it off with the
locked ``signoff/cianjur_pf_c0.limits.toml``, and ``make c0-own-checks`` runs
the own checks on it. C1's targets are named alike (``make c1-rtl``,
``make c1``, ``make c1-signoff``, ``make c1-own-checks``, ``make c1-handoff``),
and ``make c1-measure`` writes the measurement of C0 that chose its levers.

Earlier releases
----------------

Each earlier release is rebuilt from its own commit. Clone the repository
into a folder of its own, check out the release's commit, and run
``make signoff`` with an empty ``build`` folder. Release 1.0 has no listed
miss, so its rebuild ran under the release bars, with
``make signoff SIGNOFF_ARGS=--release``.

======= ========= ==== ============================================= ==============
Release Commit    Tag  What ``make signoff`` builds and signs off    Rebuild runs
======= ========= ==== ============================================= ==============
1.3     26e00fe   v1.3 base, B0, B1 and C0, with one SDC for each    r24 to r27
                       mode and corner, B1 and C0 under the release
                       bars
1.2     c540c62   v1.2 base, B0 and B1, with one SDC for each mode   r20, r21, r22
                       and corner
1.1     5bf498e   v1.1 base and B0, with one SDC for each mode and   r17, r18
                       corner
1.0     454a75e   v1.0 base and 1.0's B0, with one SDC for each      r14, r15
                       mode
======= ========= ==== ============================================= ==============

For example, release 1.2 is rebuilt with::

    git clone <repository> cianjur-pf-1.2
    cd cianjur-pf-1.2
    git checkout c540c62
    make signoff

Release 1.0's B0 routes every signal net anew and changes thirteen masks
(M1 to M7 and V1 to V6), where later releases change nine. In its checkout,
``make b0`` builds the base and then 1.0's B0 alone, ``make b0-signoff``
signs it off against 1.0's B0 configuration, and ``make b0-handoff`` writes
its views. Neither 1.0 nor 1.1 has B1, and no release before 1.3 has C0.
