Hand-off shift SDCs that time every check
=========================================

Release 1.3 handed off stand-alone SDCs in which a timer such as OpenSTA
3.1 or OpenROAD, reading the kit's stock Liberty, timed only about half of
the hold checks in ``shift``. C0's hand-off timing check caught it as a
10.7 ps difference in shift hold at SS, and the base, B0 and B1 passed only
because their worst shift hold is not behind a clock gate. These runs, on
the 1.3 databases at commit 84a2659 (``make handoff``, ``make b0-handoff``,
``make b1-handoff`` and ``make c0-handoff``, each followed by its
``check-handoff-timing`` target), show the fix.

Cause
-----

The kit's clock gate (ICGx1) has one rising CLK to GCLK arc with no
condition and a falling arc with the condition ``(ENA) + (!ENA * SE)``. The
shift mode holds ``scan_en``, and so every gate's SE pin, at 1. That makes
the condition always true, and OpenSTA 3.1 then disables the gate's
unconditional rising arc, so the registers behind the 90 gates get no
clock. Sign-off's own timing session reads a copy of the SEQ libraries
without that condition and clocks them. The hand-off writer's arrival
session read the stock libraries too, so in ``shift`` it also counted the
port budgets from other reference registers than sign-off's, up to 2.6 ps
off.

Fix
---

Each ``shift`` SDC now sets the gates' SE pins to don't-care after the case
analysis::

  set_logic_dc [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

A don't-care keeps every arc and check that SE at 1 gives, and adds those
of SE at 0, so no check is dropped and the mode is no looser. The arrival
session applies the same line before it measures, so the budgets now count
from sign-off's reference registers. The hand-off timing check lists every
check that has a timed path and compares that list with sign-off's record
of its own session, beside the worst slacks, and fails on any difference.
Its planted case takes the line out of a shift SDC.

Results
-------

=========  =====================================  =================================
Stepping   1.3's shift SDC, hold checks at SS     1.4's SDCs against sign-off
=========  =====================================  =================================
Base       7,327 timed of sign-off's 16,226       every mode and corner within
                                                  0.05 ps, every timed check equal
B0         as the base (about 7,330)              as the base
B1         as the base (about 7,330)              as the base
C0         7,222 timed of 16,229, hold at SS      8 of 8 within 0.05 ps, every
           10.7 ps off                            timed check equal
=========  =====================================  =================================

The 1.3 figures of B0 and B1 were taken with the check on their 1.3 SDCs in
a scratch build, and the base's and C0's with the planted case, which
removes the new line. The base's check, as it now prints::

  mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps  setups sign-off   holds sign-off
  func     slow      0.0788    0.0788     0.0    0.0249    0.0249     0.0   16690    16690   16222    16222
  func     fast      0.3534    0.3534    -0.0    0.0081    0.0081     0.0   16690    16690   16222    16222
  shift    slow      6.0032    6.0033    -0.0    0.0249    0.0249     0.0   16688    16688   16226    16226
  shift    fast      6.4779    6.4779    -0.0    0.0081    0.0081     0.0   16688    16688   16226    16226
  capture  slow      6.0032    6.0033    -0.0    0.0249    0.0249     0.0   32212    32212   23988    23988
  capture  fast      6.4779    6.4779    -0.0    0.0081    0.0081     0.0   32212    32212   23988    23988
  handoff timing: setup and hold of each mode and corner are judged within 10 ps of sign-off, and the checks with a timed path must be sign-off's
  PASS check-handoff-timing

C0's::

  mode     corner  setup ns  sign-off  off ps   hold ns  sign-off  off ps  setups sign-off   holds sign-off
  func     slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0   16694    16694   16225    16225
  func     fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0   16694    16694   16225    16225
  shift    slow      6.1243    6.1242     0.0    0.0100    0.0100     0.0   16692    16692   16229    16229
  shift    fast      6.5361    6.5361     0.0    0.0076    0.0076     0.0   16692    16692   16229    16229
  capture  slow      6.1243    6.1242     0.0    0.0100    0.0100     0.0   32222    32222   23994    23994
  capture  fast      6.5361    6.5361     0.0    0.0076    0.0076     0.0   32222    32222   23994    23994
  at_speed slow      0.0632    0.0632     0.0    0.0100    0.0100     0.0   16687    16687   16224    16224
  at_speed fast      0.2923    0.2922     0.0    0.0076    0.0076     0.0   16687    16687   16224    16224
  handoff timing: setup and hold of each mode and corner are judged within 10 ps of sign-off, and the checks with a timed path must be sign-off's
  PASS check-handoff-timing

Every view check passed on the new views, the three older failing cases of
``check-handoff-bad`` still fail as they must, and the new one fails with
``shift hold checks at slow: 7327 timed against sign-off's 16226`` on the
base and ``7222 ... 16229`` on C0. Each shift session now warns once for
each gate that the propagated 1 differs from the constraint's X, and lists
the gates' SE pins as unconstrained endpoints, because no path reaches them
from the constant ``scan_en``.
