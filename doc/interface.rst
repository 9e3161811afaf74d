MXU interface
=============

This page defines everything that the core sees at the ports of ``mxu``: the
signals, the operation encoding, the register map, the cycle timing of every
transfer, and the outcome wherever two requests meet on one address or
resource. You can verify the block from this page and the arithmetic in
*MXU specification*. Figures are for the planned ``COLUMNS = 4``.

Cycles and edges
----------------

The block has one clock, ``clk``. Cycle *t* is the clock period that ends with
rising edge *t*. An input presented in cycle *t* is sampled at edge *t*. Every
output is driven by a register, so an output in cycle *t* was loaded at edge
*t - 1*, and the core samples it at edge *t*. All cycle numbers on this page
are relative to the cycle in which the operation or request was presented.

Ports
-----

===============  =====  =====  ==========================================================
Port             Dir    Width  Function
===============  =====  =====  ==========================================================
``clk``          in     1      Clock, 983.04 MHz
``rst_n``        in     1      Synchronous reset, active low
``op_valid``     in     1      An operation is presented in this cycle
``op_data``      in     64     The operation, encoded as below
``opa_data``     in     192    Operand A, eight complex elements
``opb_data``     in     192    Operand B, eight complex elements
``res_valid``    out    1      A bank read returns in this cycle
``res_data``     out    256    Four bank words, one for each lane
``reg_req``      in     1      Register request
``reg_write``    in     1      1 for a write, 0 for a read
``reg_addr``     in     6      Register address
``reg_wdata``    in     32     Write data
``reg_ack``      out    1      Register request acknowledged in this cycle
``reg_rdata``    out    32     Read data, in the cycle of ``reg_ack``
``scan_en``      in     1      Scan shift enable, 0 in functional operation
``scan_in``      in     16     Scan chain inputs
``scan_out``     out    16     Scan chain outputs
===============  =====  =====  ==========================================================

The scan ports stand in the RTL with ``scan_out`` tied low and are connected
to the chains after synthesis. Hold ``scan_en`` at 0 in functional operation.
After a scan load, reset the block before functional operation. A scan load
leaves every SRAM word unspecified, as power-up does.

Complex elements
~~~~~~~~~~~~~~~~

Element *e* (0 to 7) of ``opa_data`` and ``opb_data`` occupies bits
``[24e+23:24e]``. Bits ``[24e+11:24e]`` hold the real part I and bits
``[24e+23:24e+12]`` the imaginary part Q, each a 12-bit two's complement
integer.

Bank words
~~~~~~~~~~

A bank word is 64 bits wide. Bits ``[31:0]`` hold the I accumulator and bits
``[63:32]`` the Q accumulator, each a 32-bit two's complement integer that
wraps on overflow. Lane *l* (0 to 3) of ``res_data`` occupies bits
``[64l+63:64l]``.

Operations
----------

``op_data[3:0]`` holds the opcode. Bits that an operation does not use are
ignored.

======  =========  ======================================================
Opcode  Name       Function
======  =========  ======================================================
1       ``GRAM``   Eight Gram products of one column into one bank word
2       ``PIVOT``  Compute rotation coefficients from a pivot pair
3       ``ROT``    Rotate one segment of a row pair into 16 bank words
4       ``READ``   Read one word from one bank of each of the four groups
others  reserved   Dropped, and the ``illegal`` flag is set
======  =========  ======================================================

Fields
~~~~~~

=============  ===========  =====================================================
Bits           Operation    Field
=============  ===========  =====================================================
``[6:4]``      ``GRAM``     ``column``, the array column, 0 to ``COLUMNS - 1``
``[7]``        ``GRAM``     ``start``, the first product overwrites the word
``[8]``        ``GRAM``,    ``set``, the bank map and tile base set
               ``ROT``
``[15:9]``     ``GRAM``,    ``offset``, the word offset from the tile base
               ``ROT``
``[6:4]``      ``PIVOT``    ``pivot``, the element index of the pivot pair
``[15:9]``     ``READ``     ``word``, the absolute word address in every lane
``[17:16]``    ``READ``     ``bank0``, the bank within group 0 for lane 0
``[19:18]``    ``READ``     ``bank1``, the bank within group 1 for lane 1
``[21:20]``    ``READ``     ``bank2``, the bank within group 2 for lane 2
``[23:22]``    ``READ``     ``bank3``, the bank within group 3 for lane 3
=============  ===========  =====================================================

A ``GRAM`` operation whose ``column`` is ``COLUMNS`` or more is reserved.

Banks and groups
~~~~~~~~~~~~~~~~

The 16 banks are numbered 0 to 15. Bank *b* belongs to group *b div 4*, and
lane *l* of a read always serves group *l*, so a ``READ`` reads bank
``4l + bank_l`` in lane *l*. Each bank holds 128 words.

Address resolution
~~~~~~~~~~~~~~~~~~

The sequencer resolves the destination of a ``GRAM`` or ``ROT`` operation when
it accepts it, from the register set that ``set`` selects. Column *c* writes
bank ``BANK_MAP[set].column_c``. The word address is
``(TILE_BASE[set] + offset) mod 128`` for a ``GRAM`` operation and
``(TILE_BASE[set] + offset + k) mod 128`` for output *k* of a column in a
``ROT`` operation. The rounding shift of a ``ROT`` operation is also taken
from ``CONTROL`` when the operation is accepted. Products in flight therefore
never see a later register write.

What each operation computes
----------------------------

``GRAM``
  Column *c* forms ``conj(a_k) * b_k`` for *k* = 0 to 7, where ``b_k`` is
  element *k* of this operation's B and ``a_k`` is element *k* of A of the
  ``GRAM`` operation accepted on column 0, 2c cycles earlier. For column 0 that
  is this operation's own A, and A is ignored on the other columns. The
  eight products are added, one per cycle, to one bank word. If ``start`` is
  set, the first product overwrites the word instead. Gram products are not
  shifted.

``PIVOT``
  The rotation unit takes ``a`` = element ``pivot`` of A and ``b`` = element
  ``pivot`` of B and computes the coefficients ``Ca`` (about ``a/r``) and
  ``Cb`` (about ``b/r``), with ``r = sqrt(|a|^2 + |b|^2)``, as
  *MXU specification* defines bit by bit. A pair with ``r = 0`` gives
  ``Ca = 1`` and ``Cb = 0``. The coefficients stay until the next ``PIVOT``
  or a reset, which sets ``Ca = 1`` and ``Cb = 0``. A ``PIVOT`` writes no bank.

``ROT``
  A carries elements ``x_0`` to ``x_7`` of row *i* and B elements ``y_0`` to
  ``y_7`` of row *k*. The operation writes the 16 rotated elements

  ``x'_e = round(conj(Ca) * x_e) + round(conj(Cb) * y_e)``

  ``y'_e = round(-Cb * x_e) + round(Ca * y_e)``

  where ``round`` is the rounding shift of ``CONTROL.shift``. Output *o* = 0
  to 15 stands for ``x'_0`` to ``x'_7`` and then ``y'_0`` to ``y'_7``. Column
  *c* produces outputs ``o = c + COLUMNS*k`` for *k* = 0, 1, ... while *o* is
  below 16, and writes output *k* to word ``TILE_BASE[set] + offset + k`` of
  its bank. With four columns, word ``TILE_BASE + offset`` of the four
  columns' banks holds ``x'_0`` to ``x'_3``, the next word ``x'_4`` to
  ``x'_7``, then ``y'_0`` to ``y'_3`` and ``y'_4`` to ``y'_7``. Each output
  overwrites its word with its first product and adds its second.

``READ``
  Returns word ``word`` of bank ``4l + bank_l`` in lane *l* of ``res_data``.
  A read does not forward updates still in flight: it returns the word as the
  writes before its sample edge left it.

Issue rules
-----------

The core schedules the slot statically and there is no back-pressure. ``GRAM``,
``PIVOT`` and ``ROT`` are array operations. The sequencer checks each
operation in the cycle after it is presented, against the operations that it
has accepted before. An operation that breaks a rule is dropped as a whole and
sets the sticky ``overrun`` flag. A dropped operation counts for no later
rule.

======  ==========================================================================
Rule    An operation is dropped when
======  ==========================================================================
I1      it is an array operation and the last accepted array operation was
        presented one cycle earlier (array operations need two cycles between
        them)
I2      it is a ``GRAM`` on column *c* and an accepted ``GRAM`` on column *c* was
        presented less than 8 cycles earlier, or an accepted ``ROT`` less than
        ``2 * ceil(16 / COLUMNS)`` cycles earlier (8 with four columns)
I3      it is a ``GRAM`` on column *c* >= 1 and no ``GRAM`` on column *c - 1* was
        accepted exactly two cycles earlier
I4      it is a ``ROT`` and an accepted ``GRAM`` was presented less than 8
        cycles earlier, or an accepted ``ROT`` less than
        ``2 * ceil(16 / COLUMNS)`` cycles earlier (8 with four columns)
I5      it is a ``ROT`` and the last accepted ``PIVOT`` was presented less than
        16 cycles earlier
======  ==========================================================================

A reserved opcode, or a ``GRAM`` on a column that does not exist, is dropped
and sets the sticky ``illegal`` flag instead, and counts for no rule.
``READ`` operations follow no rule and can be presented in any cycle,
including the free cycles between array operations.

Rule I3 keeps column *c* in step with the row user's elements, which reach it
through two registers per column. In a Gram tile the core presents the
operations for columns 0, 1, 2 and 3 in cycles *t*, *t + 2*, *t + 4* and
*t + 6*, and the next segment's four operations from *t + 8*. A ``ROT``
occupies every column for ``2 * ceil(16 / COLUMNS)`` cycles, 8 with four
columns.

Latencies
---------

==============================================  ==========================================
Event, for an operation presented in cycle *t*  Cycle or edge
==============================================  ==========================================
Operation and operands sampled                  edge *t*
Issue rules checked, staging loaded             edge *t + 1*
Partial-product register of product *k*         edge *t + 3 + k*, on every column
Crossbar register at the bank                   edge *t + 4 + k*
Bank SRAM samples the accumulate's read         edge *t + 5 + k*
Sum register                                    edge *t + 6 + k*
Bank SRAM writes the updated word               edge *t + 7 + k*
``READ``: bank SRAM samples the read address    edge *t + 2*
``READ``: ``res_valid`` and ``res_data``        cycle *t + 6*, for every bank
``PIVOT``: coefficients usable by a ``ROT``     presented in cycle *t + 16* or later
==============================================  ==========================================

So the bank read latency is 6 cycles for every bank, and a product reaches its
bank word 4 cycles after its partial-product register loads. The depth from
an operation to its first partial-product register is 3 cycles on every
column.

A ``READ`` presented in cycle *t + 13* or later returns the full update of a
``GRAM`` presented in cycle *t*. A ``READ`` presented in cycle *t + 12*
returns the word without its last product. The testbench measures that least
distance, 13, and reports the accumulate latency as the distance less 9: the
3-cycle depth to the partial-product register, the 7 further products, the
one edge by which the read must follow the write, less the read's own 2 edges
to the SRAM. That gives 4.

Result port
-----------

``res_valid`` is high in the cycle that a ``READ`` returns and low otherwise.
``res_data`` is zero in every cycle in which ``res_valid`` is low. A lane whose
read lost its bank's read port (see below) returns zero.

Register port
-------------

The register port is a request and acknowledge handshake. The core presents
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until the cycle in which ``reg_ack`` is high.

===========  ===============================================================
Cycle        Event, for a request accepted in cycle *t*
===========  ===============================================================
*t*          ``reg_req`` high, sampled at edge *t*
*t + 1*      the register is read, or written at edge *t + 1*
*t + 2*      ``reg_ack`` high for one cycle, ``reg_rdata`` valid for a read
*t + 3*      ``reg_req`` high again is a new request
===========  ===============================================================

The block ignores ``reg_req`` in the two cycles after it accepts a request,
so one transfer can complete every three cycles. ``reg_rdata`` is zero when
``reg_ack`` is low and after a write. Every address is acknowledged. An
undefined address reads as zero and ignores writes, read-only fields ignore
writes, and bits outside the listed fields read as zero.

Registers
~~~~~~~~~

=======  ===============  ======  ==================================================  =================
Address  Name             Access  Fields                                              Reset
=======  ===============  ======  ==================================================  =================
0x00     ``ID``           R       ``0x4D58_0000 + COLUMNS``, with the metal            ``0x4D58_0004``,
                                  revision in ``[11:8]``                               ``0x4D58_0104``
                                                                                       after the metal
                                                                                       change
0x01     ``CONTROL``      RW      ``[4:0] shift``, the rounding shift of ``ROT``       ``0x0000_000A``
0x02     ``STATUS``       R/W1C   ``[0] overrun``, ``[1] bank_conflict``,              ``0x0000_0000``
                                  ``[2] read_conflict``, ``[3] illegal``
0x03     ``FAULT``        R/WC    ``[3:0] opcode``, ``[6:4] field``, ``[8] rule``,     ``0x0000_0000``
                                  ``[9] illegal``, ``[15] valid``, from the metal
                                  change on
0x04     ``BANK_MAP0``    RW      ``[4c+3:4c]`` bank of column *c*, set 0              ``0x0000_C840``
0x05     ``BANK_MAP1``    RW      ``[4c+3:4c]`` bank of column *c*, set 1              ``0x0000_D951``
0x06     ``TILE_BASE0``   RW      ``[6:0]`` tile base, set 0                           ``0x0000_0000``
0x07     ``TILE_BASE1``   RW      ``[6:0]`` tile base, set 1                           ``0x0000_0000``
=======  ===============  ======  ==================================================  =================

The reset bank maps send column *c* to bank ``4c`` in set 0 and ``4c + 1`` in
set 1, so that column *c* writes group *c*. ``BANK_MAP`` fields of columns
that do not exist read as zero.

``STATUS`` bits are sticky. Writing 1 to a bit clears it, and writing 0
leaves it. When an event sets a bit at the same edge as a write clears it,
the bit is set. An event is visible in a ``STATUS`` read presented 16 or more
cycles after the last of the operations that raised it.

Metal change
~~~~~~~~~~~~

A later change, made in metal alone, adds ``FAULT`` and sets the metal
revision ``ID[11:8]`` to 1. Before it, ``ID[11:8]`` reads 0 and address 0x03
is undefined. After it, ``ID`` reads ``0x4D58_0104``.

``FAULT`` records the first operation that was dropped since ``FAULT`` was
last clear.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
``[3:0]``  ``opcode``   ``op_data[3:0]`` of the dropped operation
``[6:4]``  ``field``    ``op_data[6:4]`` of the dropped operation
``[8]``    ``rule``     1 when an issue rule dropped the operation
``[9]``    ``illegal``  1 when the opcode was reserved or the column does not exist
``[15]``   ``valid``    1 while the other fields hold a dropped operation
=========  ===========  ==============================================================

The drop of an operation presented in cycle *t* is recorded at edge
*t + 2*, the edge at which it sets ``overrun`` or ``illegal`` in
``STATUS``, so a ``FAULT`` read presented 16 or more cycles after the
operation sees it. While ``valid`` is set, later drops leave ``FAULT``
unchanged. A write to ``FAULT`` accepted in cycle *u* clears it at edge
*u + 1*, whatever the write data, and a drop recorded at that edge stays,
as in ``STATUS``. So the write keeps the drop of an operation presented in
cycle *u - 1* or later and clears one presented earlier. A write to
``FAULT`` leaves ``STATUS`` unchanged, and a write to ``STATUS`` leaves
``FAULT`` unchanged. Reset clears ``FAULT``.

A register write takes effect for every operation presented in cycle *t + 1*
or later, where *t* is the cycle in which the request was accepted, that is
from the cycle before ``reg_ack``. Operations presented in cycle *t* or
earlier use the old value, even while their products are still in flight.

Shared resources
----------------

============================================  ===============================================================
Case                                          Outcome
============================================  ===============================================================
Two or more columns' products reach one       The lowest column's product is written, the others are
bank in one cycle                             dropped, and ``bank_conflict`` is set
A ``READ`` and an accumulate sample one       The accumulate takes the read port, the ``READ``'s lane for that
bank's read port at one edge                  bank returns zero, and ``read_conflict`` is set
A ``READ`` of a word with updates in flight   Returns the word as written before the read's sample edge
A read and a write of one word at one edge    The read returns the old word
Updates to one word on consecutive cycles,    Every update is accumulated, in order, by the bank's bypass
or two or three cycles apart
A register write with operations in flight    In-flight operations keep the values resolved at acceptance
Writes to the set that operations in flight   Allowed, as above; use the other set for the next matrix so
use                                           that the write can be made at any time
An operation that breaks an issue rule        Dropped, ``overrun`` set
A reserved opcode or missing column           Dropped, ``illegal`` set
``op_valid`` and a register request in one    Independent, both are served
cycle
============================================  ===============================================================

An accumulate takes its bank's read port at edge *t + 5 + k* whether or not
it carries ``start``. So a ``READ`` presented in cycle *u* loses lane *l* when
a product for bank ``4l + bank_l`` has its read edge at *u + 2*.

Reset
-----

``rst_n`` is synchronous and active low. Suppose it is low from cycle *m*
through cycle *r - 1* and high from cycle *r*.

* No operation and no register request is sampled at an edge that ends a cycle
  with ``rst_n`` low, and no register write is done and no ``reg_ack``
  is raised at such an edge. A request accepted in cycle *m - 2* is written at
  edge *m - 1* and acknowledged in cycle *m*, and reset then returns that
  register to its reset value.
* ``res_valid`` and ``reg_ack`` are low in every cycle that follows a cycle in
  which ``rst_n`` is low.
* Until the first cycle with ``rst_n`` low has ended, every output is
  unspecified.
* The block resets its registers at edges *m + 1* to *r*. Every register of
  the register map returns to its reset value, the sticky flags clear, the
  coefficients return to ``Ca = 1`` and ``Cb = 0``, and every operation in
  flight is abandoned.
* The SRAM contents are kept, except that every word which an operation still
  in flight at edge *m* writes has unspecified contents afterwards. A word that
  has never been written since power-up is unspecified too.
* A request sampled at edge *m - 1* is not carried out and not acknowledged.
  The core keeps holding it, and it is accepted when sampled in cycle *r*.
* Cycle *r* is the first cycle in which an operation and a register request
  are accepted. The issue rules then start afresh, as if no operation had
  been accepted before.

A reset of one cycle (``rst_n`` low in cycle *m* only) does all of this.
