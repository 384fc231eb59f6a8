Cianjur-PF interface
====================

All ports but the register port are synchronous to ``clk``. The register port
is synchronous to ``reg_clk``. Inputs are sampled at the rising edge; outputs
change after it. Bus bit 0 is the least significant.

Retire stream (south edge)
--------------------------

Two slots, ``n`` = 0 and 1, in program order: slot 0 is older. A slot is
taken in every cycle in which its ``retN_valid`` is high. There is no
back-pressure.

================ ===== ====== ================================================
Port             Dir   Width  Meaning
================ ===== ====== ================================================
``retN_valid``   in    1      slot holds a retired operation
``retN_pc``      in    48     operation's PC
``retN_op``      in    3      operation class (specification, Retire
                              operation classes); an addition to the
                              statement of work's field list
``retN_rd``      in    5      destination register
``retN_rs1``     in    5      base or first source register
``retN_imm``     in    12     immediate
``retN_data``    in    64     load result (read for class LOAD only)
``retN_pfhit``   in    1      the load hit a prefetched line in the L2; an
                              addition to the field list
================ ===== ====== ================================================

Miss allocation (north edge)
----------------------------

=============== ===== ====== =================================================
Port            Dir   Width  Meaning
=============== ===== ====== =================================================
``miss_valid``  in    1      an L2 MSHR was allocated this cycle
``miss_mshr``   in    6      its number
``miss_pc``     in    48     the PC of the load that allocated it
=============== ===== ====== =================================================

Fill (north edge)
-----------------

================ ===== ====== ================================================
Port             Dir   Width  Meaning
================ ===== ====== ================================================
``fill_valid``   in    1      a fill of ``fill_mshr`` starts; its beat follows
                              two cycles later
``fill_mshr``    in    6      MSHR number
``fill_data``    in    512    the 64-byte line, in the second cycle after
                              ``fill_valid``; word k is bits 64k+63:64k
================ ===== ====== ================================================

One fill can start every cycle. ``fill_data`` is read only in cycles that
follow a ``fill_valid`` by exactly two cycles. The fill pins are placed
bit-major on the north edge.

Prefetch request (east edge)
----------------------------

============= ===== ====== ===================================================
Port          Dir   Width  Meaning
============= ===== ====== ===================================================
``pf_valid``  out   1      a request; high for one cycle per request
``pf_vline``  out   42     virtual line address, ``VA[47:6]``
``pf_credit`` in    1      one credit returned per cycle in which it is high
============= ===== ====== ===================================================

The block holds at most 16 requests without a returned credit. Both outputs
come straight from flops.

Register port (west edge)
-------------------------

================ ===== ====== ================================================
Port             Dir   Width  Meaning
================ ===== ====== ================================================
``reg_req``      in    1      request
``reg_we``       in    1      1 for a write
``reg_addr``     in    8      byte address; bits 1:0 are ignored
``reg_wdata``    in    32     write data
``reg_ack``      out   1      acknowledge
``reg_rdata``    out   32     read data, valid while ``reg_ack`` is high
================ ===== ====== ================================================

The handshake has four phases. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until
``reg_ack`` rises. It then lowers ``reg_req``, and the block lowers
``reg_ack``. A new request may start once ``reg_ack`` is low. An address
with no register reads 0 and ignores writes. ``reg_rdata`` is defined for
reads only.

The access itself is made in the ``clk`` domain, at one ``clk`` edge called
the take. On a port that has been idle for three ``reg_clk`` cycles since
``reg_ack`` fell, the handshake takes these edges:

+-------------------------------------------------+--------------------------------+
| Edge                                            | Action                         |
+=================================================+================================+
| R, the first rising ``reg_clk`` edge at which   | The request is registered      |
| ``reg_req`` is high                             |                                |
+-------------------------------------------------+--------------------------------+
| The take, the third rising ``clk`` edge after R | The write takes effect, or the |
|                                                 | read value is held             |
+-------------------------------------------------+--------------------------------+
| The third rising ``reg_clk`` edge after the     | ``reg_ack`` rises with         |
| take                                            | ``reg_rdata``                  |
+-------------------------------------------------+--------------------------------+
| The first rising ``reg_clk`` edge at which      | ``reg_ack`` falls              |
| ``reg_req`` is low                              |                                |
+-------------------------------------------------+--------------------------------+

A request raised sooner after the previous access can be registered at a
later ``reg_clk`` edge. These are the edges of the RTL. In silicon each of
the two synchronizers can add one edge.

Core reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset that begins while an access is in progress catches it at one
of three steps of the handshake:

1. At or before the take.
2. After the take, before ``reg_ack`` rises.
3. After ``reg_ack`` rose.

The step is set by the first reset edge, which in function mode is the
first rising ``clk`` edge after ``rst_n`` falls, and in test mode the first
rising ``clk`` edge at which ``rst_n`` is low. A reset edge at the take
wins, so the access is not taken at that edge.

The outcome at each step is given below for each stepping. The B1 columns
are the specified behaviour. The base and B0 behave alike, and their
columns describe an erratum of those two steppings (integration notes,
Errata).

====== ========================================= =========================================
Step   Read, B1                                  Read, base and B0 (erratum)
====== ========================================= =========================================
1      Held through the reset and taken after    As in B1.
       the release. ``reg_rdata`` is the
       register's value after the release,
       which for a configuration register is
       its reset value.
2      ``reg_rdata`` is the register's value     ``reg_rdata`` is the register's reset
       before the reset.                         value or 0.
3      ``reg_rdata`` is the register's value     As in B1.
       before the reset.
====== ========================================= =========================================

====== ========================================= =========================================
Step   Write, B1                                 Write, base and B0 (erratum)
====== ========================================= =========================================
1      Held through the reset and carried out    As in B1.
       after the release. The register then
       holds the written value.
2      Carried out before the reset, which       Carried out before the reset, and can be
       returns the register to its reset value.  carried out again after the release. The
       It is not carried out again after the     register then holds the written value
       release.                                  instead of its reset value.
3      Carried out before the reset, which       As in B1.
       returns the register to its reset value.
====== ========================================= =========================================

On every stepping and in every step ``reg_ack`` rises once for the access
and falls after ``reg_req``, as in any access. The tables hold in function
mode and in test mode with ``scan_en`` low, and for a reset of one ``clk``
edge as for a longer one. The ``reg_clk`` side is not reset by ``rst_n``,
so in step 2 ``reg_ack`` can rise while ``rst_n`` is still low. A request
raised in the first cycle after the release is held until the logic leaves
reset and is then served with the reset values.

In the base and B0 the outcome of step 2 depends on the phase of
``reg_clk`` against the reset, which the ports do not show. Where the reset
clears the ``clk`` side's acknowledge before the ``reg_clk`` side has seen
it, the request is taken again after the release, so a read returns the
reset value and a write is carried out a second time. Where the reset comes
later, ``reg_ack`` rises with read data that the reset has cleared, so a
read returns 0 and a write is lost to the reset as in B1.

Clocks, resets and test (west edge)
-----------------------------------

================== ===== ====== ==============================================
Port               Dir   Width  Meaning
================== ===== ====== ==============================================
``clk``            in    1      core clock, 1.111 ns
``reg_clk``        in    1      register port clock, 10 ns, asynchronous
``rst_n``          in    1      core reset, active low, asynchronous assertion
``reg_rst_n``      in    1      register port reset, active low
``test_mode``      in    1      0 in function, 1 in scan shift and capture
``scan_en``        in    1      scan shift enable
``scan_in``        in    8      scan chain inputs, ``clk`` domain
``scan_out``       out   8      scan chain outputs, ``clk`` domain
``scan_reg_in``    in    1      scan chain input, ``reg_clk`` domain
``scan_reg_out``   out   1      scan chain output, ``reg_clk`` domain
================== ===== ====== ==============================================

``rst_n`` is also the reset of the L2's request interface: the L2 must treat
all outstanding credits as returned when it sees ``rst_n`` low. The block
starts with 16 credits after every core reset.

In test mode (``test_mode`` high, ``scan_en`` low) ``rst_n`` and
``reg_rst_n`` are sampled at the rising edge of their clocks like any other
input, with the same setup and hold. A core reset that is low at a single
``clk`` edge is a complete core reset. Inputs at that edge are ignored,
``pf_valid`` is low after it, and the inputs at the next edge, the first at
which ``rst_n`` is high, are taken. A request launched at the edge before
the reset edge is still on ``pf_valid`` in the cycle in which ``rst_n`` is
low, and the L2, which is reset with the block, drops it with its credit. The specification (Clocks, resets and
modes) gives what the reset clears and when the init walk ends.

B1 has one more rule at power-up. Its core reset leaves the register port's
request synchronizer alone, and only ``reg_rst_n`` clears the request
behind it, so until a port reset has reached the ``clk`` side the
synchronizer holds whatever it powered up with. Count from the first rising
``reg_clk`` edge at which ``reg_rst_n`` is low. The core logic must still be
in reset at the third rising ``clk`` edge after it. In function mode the
synchronizer holds the logic in reset for two edges after ``rst_n`` rises,
so ``rst_n`` may rise after the first ``clk`` edge that follows that
``reg_clk`` edge. In test mode ``rst_n`` must be low at all three edges. The
order in which the two resets are released does not matter. Otherwise the
``clk`` side can carry out an access that no requester made, with the
address and data that the port's holding registers powered up with. The
base and B0 clear the synchronizer with the core reset and need no such
rule.

Registers
---------

Registers live in the ``clk`` domain. Reset values apply after ``rst_n``.

======= ================= ====== ========= ===================================
Address Name              Access Reset     Fields
======= ================= ====== ========= ===================================
0x00    ``CTRL``          RW     0x3       [0] ``PF_EN``: fill lookups
                                           enabled; [1] ``TRAIN_EN``:
                                           training events enabled
0x04    ``CONF_THRESH``   RW     0x1       [1:0] least confidence used for
                                           a request
0x08    ``HOT_THRESH``    RW     0x4       [6:0] least miss plus prefetch-hit
                                           count of a hot load
0x0C    ``EPOCH``         RW     0x40      [15:0] epoch length in units of
                                           256 cycles; 0 never ends an epoch
0x10    ``STATUS``        RO/W1C see below [0] ``INIT_DONE`` (RO); [1]
                                           ``CREDIT_ERR``, sticky, write 1 to
                                           clear; [2] reserved, reads 0;
                                           [12:8] ``CREDITS``, the credit
                                           count (RO); [17:16] ``LANES``
                                           (RO)
0x14    ``FILTER_AGE``    RW     0x10      [7:0] interval in units of 256
                                           cycles at whose end one filter way
                                           is forgotten; 0 never forgets
0x18    ``LEARN_HOLD``    RW     0x80      [7:0] cycles for which a learner
                                           record is kept from replacement
0x20    ``FILLS``         RO/WC  0         fills started
0x24    ``FILLS_SKIPPED`` RO/WC  0         fills without a lookup: no pending
                                           entry, init walk or ``PF_EN`` 0
0x28    ``LOOKUP_HITS``   RO/WC  0         matches sent to a lane
0x2C    ``LANE_DROPS``    RO/WC  0         matches beyond ``LANES``
0x30    ``REQUESTS``      RO/WC  0         requests issued
0x34    ``DUPLICATES``    RO/WC  0         heads dropped by the filter
0x38    ``QUEUE_OVFL``    RO/WC  0         line addresses dropped on a full
                                           queue
0x3C    ``TRAIN_EVENTS``  RO/WC  0         training events accepted
0x40    ``TRAIN_DROPS``   RO/WC  0         training events dropped on a full
                                           queue
0x44    ``TRAIN_WRITES``  RO/WC  0         correlation entries written by
                                           training
0x48    ``LEARN_SKIPS``   RO/WC  0         fills with a pending entry that
                                           the learner did not record,
                                           because its oldest record was held
======= ================= ====== ========= ===================================

Counters (RO/WC) are 32 bits, wrap, and clear on any write; a read does
not clear them. Bits outside the fields read 0. With ``LANES`` = 3,
``STATUS`` reads 0x00031000 during the init walk and 0x00031001 after it
while all 16 credits are free.

Revision B0
-----------

B0 changes two things that are seen at the ports. A queue head that is not a
duplicate and finds fewer than three credits is dropped without a request
and without a count, so the block holds at most 14 requests without a
returned credit and ``STATUS.CREDITS`` never reads below 2. ``STATUS`` bit 2
becomes ``QUEUE_OVFL_FLAG``, set when a line is dropped on a full queue,
sticky, cleared by a write of 1 to bit 2, and cleared by a core reset. With
``LANES`` = 3 and the flag clear, ``STATUS`` reads as in the base.

Revision B1
-----------

B1 has the ports, registers and reset values of B0. It changes only what a
register access does when a core reset catches it, as the B1 columns of
Core reset during an access give, and it adds the power-up rule for
``reg_rst_n`` in Clocks, resets and test.

Stepping C0
-----------

C0 is B1 at the ports, cycle for cycle, with ``clk`` at 1.000 ns. It has
B1's ports, widths and edges, B1's register map, fields and reset values,
and B1's behaviour under each reset, the B1 columns of Core reset during an
access included. B1's power-up rule for ``reg_rst_n`` (Clocks, resets and
test) holds for C0 unchanged.

Every figure in cycles or edges is the same on C0:

- The first request of a fill is at the prefetch port in cycle 8, counted
  from the beat at the fill port, and the k-th in cycle 7 + k.
- The block takes one fill and issues one request a cycle, so a sustained
  stream of fills gives at least 99 requests in 100 cycles.
- The take is the third rising ``clk`` edge after the request is
  registered, and ``reg_ack`` rises at the third rising ``reg_clk`` edge
  after the take.
- The init walk, epochs, filter age intervals and learner holds count the
  same number of cycles.

In time, everything counted in ``clk`` cycles comes 10% sooner than at
1.111 ns. The filter forgets a line after at most 8.2 us at the reset value
of ``FILTER_AGE``, for example.

The one addition is the test mode ``at_speed``, in which ``test_mode`` is 1
and ``scan_en`` is 0 while the tester gives two ``clk`` pulses one core
period apart. The specification (Stepping C0, At-speed capture) defines it,
and the integration notes say how to apply it.

Stepping C1
-----------

C1 is C0 at the ports, and so B1, cycle for cycle, with ``clk`` at
1.000 ns. Its ports, widths and edges, register map, fields and reset
values, behaviour under each reset and power-up rule are C0's, every figure
in cycles or edges under Stepping C0 holds for it, and it has C0's four
modes, ``at_speed`` included. Its changes stop the clocks of registers
inside the block in cycles in which their contents are not needed, and no
port or register shows them.

Meeting requests
----------------

+-------------------------------------------+------------------------------------+
| Case (same cycle, same resource)          | Outcome                            |
+===========================================+====================================+
| Miss allocation and fill of one MSHR,     | The fill uses the entry that was   |
| ``miss_valid`` and ``fill_valid`` in one  | there before: a miss allocation    |
| cycle                                     | takes effect for fills whose       |
|                                           | ``fill_valid`` comes in a later    |
|                                           | cycle. The pending valid bit ends  |
|                                           | set.                               |
+-------------------------------------------+------------------------------------+
| Two miss allocations of one MSHR in       | The later one's key stays.         |
| consecutive cycles                        |                                    |
+-------------------------------------------+------------------------------------+
| Filter insert and lookup of one line      | The lookup sees the insert through |
|                                           | the in-flight bypass: the line is  |
|                                           | a duplicate.                       |
+-------------------------------------------+------------------------------------+
| Two lanes of one fill produce one line    | Both enter the queue; the second   |
|                                           | is dropped as a duplicate.         |
+-------------------------------------------+------------------------------------+
| Training write and fill lookup of one set | The lookup takes the cycle and     |
|                                           | reads the old entry; the write     |
|                                           | follows in the next free cycle.    |
+-------------------------------------------+------------------------------------+
| Init walk and a fill                      | The fill skips its lookup and is   |
|                                           | counted in ``FILLS_SKIPPED``.      |
+-------------------------------------------+------------------------------------+
| Register write to a counter and an        | The write wins: the counter reads  |
| increment of it                           | 0 afterwards.                      |
+-------------------------------------------+------------------------------------+
| Write of 1 to ``CREDIT_ERR`` and a new    | The flag stays set.                |
| credit error                              |                                    |
+-------------------------------------------+------------------------------------+
| Credit returned in an issue cycle         | The count is unchanged.            |
+-------------------------------------------+------------------------------------+
| Credit returned at a count of 16 with no  | Count stays 16; ``CREDIT_ERR``     |
| issue                                     | is set.                            |
+-------------------------------------------+------------------------------------+
| Head meets a count of 0                   | The head is held and compared      |
|                                           | again each cycle; later entries    |
|                                           | wait behind it.                    |
+-------------------------------------------+------------------------------------+
| Lane results meet a full queue            | Those that fit are written, lane   |
|                                           | 0 first; the rest are dropped and  |
|                                           | counted.                           |
+-------------------------------------------+------------------------------------+
| Two training events in one cycle with one | Slot 0's event is taken, slot 1's  |
| free queue entry                          | is dropped and counted.            |
+-------------------------------------------+------------------------------------+
| Both retire slots write one register      | Slot 1's result stays.             |
+-------------------------------------------+------------------------------------+
| Slot 1 reads the register slot 0 writes   | Slot 1 sees slot 0's result.       |
+-------------------------------------------+------------------------------------+
| Filter way cleared at the end of an age   | The insert's line stays valid;     |
| interval, and an insert into that way at  | every other line of the way is     |
| the same edge                             | forgotten for later heads.         |
+-------------------------------------------+------------------------------------+
| Filter way cleared while the head's line  | The head is a duplicate: the       |
| was issued at one of the two previous     | in-flight comparison holds it.     |
| edges                                     |                                    |
+-------------------------------------------+------------------------------------+
| Fill offered to the learner while the     | The fill is not recorded and is    |
| oldest record is held                     | counted in ``LEARN_SKIPS``.        |
+-------------------------------------------+------------------------------------+
| Fill of an MSHR without a miss allocation | The fill is ignored and counted    |
| since its last fill (the L2 used the MSHR | in ``FILLS_SKIPPED``.              |
| for a prefetch)                           |                                    |
+-------------------------------------------+------------------------------------+
| Training event with the producer,         | No conflict, since offsets         |
| consumer and operations of an entry but   | differ: the event trains an        |
| another word offset                       | entry of its own.                  |
+-------------------------------------------+------------------------------------+
| Register request during ``rst_n`` low     | Held; served after the release,    |
|                                           | with reset values.                 |
+-------------------------------------------+------------------------------------+
| Register access caught by ``rst_n``       | By the step of the handshake that  |
|                                           | the first reset edge meets (see    |
|                                           | Core reset during an access).      |
+-------------------------------------------+------------------------------------+
| ``reg_rst_n`` low during an access        | ``reg_ack`` goes low; the access   |
|                                           | is carried out if the ``clk``      |
|                                           | side had taken the request.        |
+-------------------------------------------+------------------------------------+
