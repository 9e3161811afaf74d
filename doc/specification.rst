MXU specification
=================

Datteln-MXU is the matrix-extension issue slot of a massive-MIMO baseband DSP
core. It computes tiles of the channel Gram matrix and applies Givens
rotations to row pairs of R for MMSE detection. Each of the 16 DSP cores of
the 64T64R radio-unit baseband SoC carries one slot. The block ``mxu`` is one
flat ASAP7 block clocked at 983.04 MHz, with 16 SRAM macros and a planned
68,400 standard cells. The core around it is a vector-scalar DSP with a wide
vector register file and banked data memory, of the kind described in *A
Novel Vector-Scalar Architecture for Mobile Baseband Processing*, Section 3.

The ports, operations, registers and port timing are defined in
*MXU interface*. This page describes how the block is built: its units and
pipeline, the arithmetic, the schedules, the clocking and the floorplan.

Data flow
---------

The core's issue stage presents at most one decoded operation per cycle, with
its operands A and B from the vector register file. There is no
back-pressure: the core schedules the slot statically and keeps to the issue
rules of *MXU interface*.

==================  ==========================  ===========================================================  =============
Unit                Module                      Function                                                     Planned cells
==================  ==========================  ===========================================================  =============
Sequencer           ``mxu_sequencer``           Captures operations, checks the issue rules, resolves bank   2,500
                                                and word addresses, starts the columns and reads
Staging             ``mxu_staging``             Loads A and B from the operand bus, shifts one element per   2,500 per
                                                cycle into its column, carries the row user to the next      column
                                                column through two registers
Array               ``mxu_array``,              One row of ``COLUMNS`` complex multiply cells, each ending   2,500 per
                    ``mxu_cmac``                in its partial-product register                              column
Rotation unit       ``mxu_rotation``,           Forms the rotation coefficients from the pivot pair by a     5,000
                    ``mxu_rsqrt``               reciprocal square root
Crossbar            ``mxu_crossbar``            Carries each column's product to the bank that the bank map  2,500
                                                selects, detects conflicts
Banks               ``mxu_bank`` (16 copies)    Read-modify-write accumulator with bypass around one SRAM    700 each
Result path         ``mxu_result``              Selects one bank per group, aligns every bank to one         2,500
                                                latency, drives the result port
Register block      ``mxu_regs``                Register port, control, bank maps, tile bases, status        800
Wrappers            ``mxu_sram_128x64``,        The SRAM macro ``fakeregfile_128x64`` and the clock gate
                    ``mxu_clock_gate``          ``ICGx1_ASAP7_75t_R``
==================  ==========================  ===========================================================  =============

The estimates add up to 44,500 cells for four columns before mapping. ASAP7's
small cells typically raise such a count by a third, which gave the first
planned size of 53,000 cells. The first synthesis of the full block gave
67,659 cells, 28% more, so the planned size became the synthesized count,
68,421 cells of 8,682 um2 in run ``run07``. The frozen netlist has 68,705
cells (run ``final09``). The size check of the sign-off allows 1.5 times the
locked ceiling of 106,000 cells, and the project's own count in the run
records holds the planned size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``025d5df``, the last change to ``rtl/``. The
full run ``final09``, the sign-off runs ``release`` from clean checkouts and
their sign-offs called for no RTL change. From freeze on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded under ``runs/`` with that
reason. Commit ``b5a5a18`` added the operand, rotation and result
clock gates for the power goal, with the reasons of the power breakdown in
``runs/power_breakdown.rst`` and the review rows G1 to G3 of *MXU design
review*. For the 1,105.92 MHz grade, commit ``be9c82f`` decides the
bank's SRAM select a cycle early, splits the rotation unit's scaling
multiply across the two stages that it spans and decodes the array cells'
rounding constant one stage earlier. With ``scan_en`` low and from a reset,
each change keeps the cycle behaviour at every functional port, and its
reason is the path measurement in ``runs/speed_grade.rst``. The changes add
180 flops, so the scan chains grow. The outline was fixed at freeze (see
`Floorplan`_).

Release 1.4 changes the RTL three times more. The array cells keep 31
bits of the rounding constant, since a shift of at most 31 never sets bit 31,
which removes one constant flop from each column (review row P6). The ``ID``
register gains the metal revision field ``[11:8]``, which reads 0 in the base
(see `Spare cells`_). Neither change alters a value at a functional port
after reset. The result path's clock gate also opens on ``rst_n`` low at the
pin, so that ``res_data`` is zero from the first cycle after a reset cycle
whatever the power-up state (see `Clock, reset and modes`_).

Column count
~~~~~~~~~~~~

``COLUMNS`` is a parameter of ``mxu`` with the legal values 3, 4 and 5, and
the RTL elaborates at each. It is set to the value whose synthesized cell
count lies nearest the planned size among the values that meet the Gram
target of 4,096 cycles. Three columns need 16 x 6 x 64 = 6,144 cycles, because a tile row
takes six column groups. Five columns would need five operations in eight
cycles, which rule I1 does not allow. So ``COLUMNS = 4``. The trial counts
are recorded in the run records.

Gram tiles
----------

A Gram tile is row user *i* against the four column users *j* to *j + 3*,
accumulated over 64 antennas into ``G[i][j+c] = sum_a conj(h[a][i]) * h[a][j+c]``.
One ``GRAM`` operation carries eight antennas of the row user on A and the
same eight antennas of column user *j + c* on B. The row user's elements enter
column 0 from its staging register and pass through two registers between
neighbouring columns, so column *c* sees antenna *a* in cycle *a + 2c*. The
operations for columns 0 to 3 come two cycles apart, which matches that skew,
so each column's own user arrives from its staging register in step with the
row user.

The core presents a tile as eight segments of four operations, one operation
every second cycle, so the tile takes 64 cycles and the four columns are busy
in every cycle. The first segment's operations carry ``start``. Column *c*
updates the bank word of ``G[i][j+c]`` on consecutive cycles for 64 cycles,
which is the back-to-back same-address case that the bank bypass handles.

A full 16-user, 64-antenna Gram matrix is 16 x 4 = 64 tiles of 64 cycles, so
4,096 cycles. The throughput figure ``gram_cycles`` is the number of cycles
from the first operation of one matrix to the first operation of the next, in
a sustained run of back-to-back matrices in which every operation is accepted
and every result is read and checked. The reads of the previous matrix use
the free odd cycles between the array operations. Consecutive matrices use
the two register sets: set 0 maps column *c* to bank ``4c`` and set 1 to bank
``4c + 1``, so a matrix's reads never meet the next matrix's accumulates, and
the core can rewrite the idle set at any time.

A tile's four words have one word address in four groups, so one ``READ``
with ``bank_l`` equal to the set returns a tile row ``G[i][j]`` to
``G[i][j+3]``. A 16-user matrix takes 64 reads.

Givens rotations
----------------

A rotation zeroes element *p* of row *k* of R against the same element of
row *i*. The core first presents a ``PIVOT`` with the segment that holds the
pivot pair. The rotation unit computes ``Ca`` and ``Cb`` and holds them. The
core then presents one ``ROT`` for each 8-element segment of the row pair,
the first at least 16 cycles after the ``PIVOT``. The ``ROT`` operations of
one row pair can follow each other every 8 cycles.

In a ``ROT``, every column loads the operand elements that its outputs need
and the coefficients of the moment. Column *c* produces output
``o = c + COLUMNS*k`` in cycles *2k* and *2k + 1* of the operation: first the
product with ``x_e`` and then the product with ``y_e``, where *e* is *o* mod 8.
The coefficient is ``Ca`` then ``Cb`` for an ``x'`` output, and
``-conj(Cb)`` then ``conj(Ca)`` for a ``y'`` output. The cell forms
``conj(u) * v`` in both modes, so the same multiplier serves Gram tiles and
rotations. A ``ROT`` occupies every column for ``2 * ceil(16 / COLUMNS)``
cycles, which is 8 with four columns.

Coefficients
~~~~~~~~~~~~

Coefficients are 12-bit two's complement numbers with two integer bits and 10
fraction bits, so that +1.0 (1024) and -1.0 are exact. The rotation unit
computes them from ``a = (aI, aQ)`` and ``b = (bI, bQ)`` in integer arithmetic
exactly as follows. The model and the RTL agree bit for bit.

#. ``n = aI*aI + aQ*aQ + bI*bI + bQ*bQ``, at most 2^24.
#. If ``n = 0``, then ``Ca = (1024, 0)`` and ``Cb = (0, 0)``, and the
   remaining steps are skipped.
#. Normalize by an even shift: *s* is the least integer with
   ``m = n * 4^s >= 2^22``, so *m* lies between 2^22 and 2^24 and *s* between
   0 and 11.
#. Seed ``y0 = SEED[(m >> 18) - 16]`` from the table below, about
   ``2^26 / sqrt(m)``.
#. Take one Newton step:
   ``q = (y0 * y0) >> 14``, ``e = ((m >> 8) * q) >> 14``,
   ``t = 3 * 2^16 - e`` and ``y1 = (y0 * t) >> 17``.
#. Scale and round each part *v* of *a* and *b*:
   ``C = (v * y1 + 2^(15 - s)) >> (16 - s)``, with an arithmetic shift.

All shifts of non-negative values are plain, and the last step's shift is
arithmetic. Every intermediate value fits in 36 bits. Over 200,000 random and
small operands, and the edge operand ``a = (-2048, -32)``, ``b = 0``, the largest error against ``v / r * 1024`` is 0.8750 of the last
bit, and every result lies within -1024 to +1024.

``SEED[i]`` for *i* = 0 to 48 is ``round(2^26 / sqrt((i + 16.5) * 2^18))``
for *i* below 48, and 16384 for *i* = 48:

.. code-block:: text

   32268 31332 30474 29682 28949 28268 27632 27038 26481 25956
   25462 24994 24552 24132 23733 23354 22992 22646 22315 21999
   21695 21404 21124 20855 20596 20346 20106 19873 19649 19431
   19221 19018 18821 18630 18444 18264 18090 17920 17755 17594
   17438 17285 17137 16992 16851 16714 16579 16448 16384

For example ``a = (2047, 0)`` and ``b = (20, 0)`` give ``Ca = (1024, 0)`` and
``Cb = (10, 0)``. Because +1.0 has a code of its own, the rounded cosine does
not wrap to -1.0.

Products
~~~~~~~~

A product ``conj(u) * v`` of two 12-bit complex numbers has
``I = uI*vI + uQ*vQ`` and ``Q = uI*vQ - uQ*vI``, each at most 2^23 in
magnitude. It is sign-extended to 32 bits. A Gram product is used as it is,
and 64 of them fit in the 32-bit accumulator. A rotation product is rounded
by the shift *h* (``CONTROL.shift``, 0 to 31) in 32-bit two's complement:
``(p + 2^(h-1)) >>> h`` for *h* above 0, and *p* unchanged for *h* = 0. The
reset value, 10, returns the rotated elements to the scale of the operands.

Pipeline
--------

The pipeline follows the data from the north edge to the banks and back. The
edges are those of *MXU interface*, for an operation presented in cycle *t*.

=============  =================================================================================
Edge           Register
=============  =================================================================================
*t*            Operation register and operand registers along the north edge
*t + 1*        Sequencer decision. Staging registers of the target columns load A and B, or
               the pivot pair enters the rotation unit, or the read reaches the banks' read
               address registers
*t + 2 + k*    Element *k* leaves staging, the cell's four partial multiplies are registered
*t + 3 + k*    Partial-product register: the product, summed and, in a ``ROT``, rounded
*t + 4 + k*    Crossbar register at the bank
*t + 5 + k*    SRAM samples the read address
*t + 6 + k*    Sum register
*t + 7 + k*    SRAM write
=============  =================================================================================

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

Each bank is one ``fakeregfile_128x64`` macro, with 1R1W ports of 128 words
of 64 bits. The write mask is tied high. The macro returns the old word when
one edge reads and writes the same address, so a second register holds the
address, valid bit and sum of the word written on the previous edge. The
adder takes the sum register when its address matches, otherwise that second
register when its address matches, and otherwise the SRAM data. The newest
match wins. A ``start`` product ignores all three and loads the product. The
address comparisons are made one cycle ahead and registered, and so is the
decision to take the SRAM data. The two bypass copies and the zero of a
``start`` are selected among themselves, and the SRAM data, which arrive
late in the cycle, pass a single two-way select ahead of the adder. The
one-cycle loop is the sum register, two selects and a 32-bit adder.

With updates of one word at edges 0, 1 and 2, the update at edge 2 reads the
SRAM at the edge where the update of edge 0 is written. It takes the update
of edge 1 from the sum register, and that one took the update of edge 0 from
the sum register a cycle earlier. With updates two cycles apart, the later
one takes the earlier sum from the second register. With updates three or
more cycles apart, the SRAM already holds the earlier sum.

Bank reads
~~~~~~~~~~

A ``READ`` names one address and one bank in each of the four bank groups,
and lane *l* of the result always serves group *l*, so the four words of a
read never compete for one multiplexer.

=====  ================================================================================
Cycle  Stage
=====  ================================================================================
0      Operation on the port, captured by the operation register
1      Decode, address flight to the bank groups, bank read-address register
2      The SRAM samples the read address, or loses the port to an accumulate
3      Read data through the group's multiplexer, group register in the channel
4      Wire north out of the bank region, register at the array's south side
5      Wire across the array band, output register at the north edge
6      Result on ``res_data``
=====  ================================================================================

The southernmost banks set this schedule, and the nearer banks answer no
earlier. The cycle counts are stated in *MXU interface*.

Accumulate latency
~~~~~~~~~~~~~~~~~~

A product takes 4 cycles from its partial-product register to its bank word.
The testbench cannot see that register. It measures at the ports the least
distance from a ``GRAM`` to a ``READ`` that returns its whole update, and
subtracts the stated depths, as *MXU interface* shows. Assertions in the RTL
check, in every RTL run, that the partial-product register of each column
loads 3 cycles after its operation is sampled and that each product is
written to its SRAM 4 cycles after its partial-product register. The
figure ``accumulate_cycles`` rests on those assertions.

Rotation unit
~~~~~~~~~~~~~

The rotation unit is a pipeline of fixed latency that follows the steps
above: squares, sum, normalization, seed, the Newton step in two multiplies,
and the four scaling multiplies with rounding. Each scaling multiply is
registered as two partial products, by the upper eight and the lower seven
bits of the reciprocal, the rounding constant added to the lower one, and
the coefficient stage adds them before its shift. Its result loads the
coefficient registers no later than edge *t + 16* for a ``PIVOT`` sampled at
edge *t*, and a ``ROT`` accepted from then on copies them into its columns.

Clock, reset and modes
----------------------

There is one clock, ``clk``, at 983.04 MHz, 32 times the 30.72 MHz sample
rate, with a period of 1017.25 ps. It enters at the southwest corner, where
the core's clock spine ends. A faster speed grade of the same RTL runs at
1,105.92 MHz, 36 times the sample rate, with a period of 904.225 ps. Both
grades have one outline, one set of pins and one cycle behaviour, and differ
in their constraints and their layout.

``rst_n`` is registered once near its pin on the west edge and then fanned
out as the internal reset. No ASAP7 scan flop has an asynchronous reset, so
the reset is synchronous throughout. The operation-valid capture and the
register port's request capture, write enable and acknowledge also take
``rst_n`` straight from the pin, so nothing is accepted at an edge that ends
a cycle with ``rst_n`` low, although the internal reset acts one edge later.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``mxu_clock_gate``
wrapper, with ``SE`` driven by ``scan_en``, so every gated register shifts in
scan mode. The layout splits the larger gates into copies with the same
inputs (see `Clock tree`_). Each gate is enabled by the request that starts
work behind it, by every valid bit behind it and, where its registers have a
reset, by the internal reset. So the edges that reset a gated register, move
a valid operation or clear the last valid bit reach it, and a gated register
changes nothing that a port shows. The operand registers have no reset and
keep the last operation through a reset.

=====================  ===================================  ==============================================
Gate                   Registers                            Enable
=====================  ===================================  ==============================================
Bank, one each         crossbar, lookup, sum, written and   reset, the bank's update and read request, and
                       read-address registers, SRAM clock   every valid bit of the bank
Array column, one      staging and multiplier registers     reset, ``column_load`` and the column's
each                   of the column                        element, multiply and product valid bits
Operand                operation and operand registers of   ``op_valid``
                       the sequencer
Rotation               every register of the rotation       reset, ``pivot_valid`` and the nine stage
                       unit and the reciprocal square root  valid bits
Result                 stage valid bits, group, south and   ``rst_n`` low at the pin, reset,
                       output registers                     ``read_valid``, the four stage valid bits and
                                                            ``res_valid``
=====================  ===================================  ==============================================

The operand registers have no reset and hold the last operation between
operations. Every use of them, the decode, the pivot pair and the column
loads, is qualified by the captured valid bit, which stays ungated. The
rotation unit's coefficients load only while the last stage valid bit is
high, and every stage before it is clocked from the pivot's capture to that
edge. The output registers of the result path load zero in the edge after a
result, so ``res_data`` is zero whenever ``res_valid`` is low, as before.
Their gate also opens on ``rst_n`` low at the pin, so that they load zero at
the first edge of a reset, one edge before the internal reset reaches them.
Without that term a power-up or scan-load state would show on ``res_data``
in the cycle after that edge. The register port's outputs are not gated.
The workload of the power goal runs Gram tiles, so the rotation unit and the
result path stand still for most of it. The row user's registers between
columns are not gated, because they serve two columns.

======  ==============  ==============================  ===============================
Mode    Clock           Case analysis                   Purpose
======  ==============  ==============================  ===============================
func    1017.25 ps      ``scan_en`` = 0                 Functional operation and at-speed
                                                        capture
shift   10 ns           none, ``scan_en`` is timed      Scan shift at 100 MHz
                        from its port
======  ==============  ==============================  ===============================

In ``shift`` mode ``scan_en`` is not held constant, so its paths to every
scan flop's ``SE`` pin and every clock gate are timed for setup and hold from
the port, with the 0 to 4 ns input delay of the mode.

Full scan uses 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, balanced
within one flop. The flow swaps every flop for ``SDFHx1_ASAP7_75t_L`` and
stitches the chains by location after global placement. One walk runs down
and up each bank channel in upright strips about 2 um wide, from the west
channel to the east one, and then along the array band in level strips
about 2.5 um high. The walk is cut into the 16 chains, so a chain leaves a
channel or the band only where the walk does, four times in all. A hop
between regions pairs flops on distant clock branches and needs hold
buffers in the channels.

Timing budgets
~~~~~~~~~~~~~~

Every input is registered within reach of its pin, and every output comes
straight from a register. The budgets count from the mean clock arrival at the
registers.

==========================================  =================  =================  ========
Ports                                       983.04 MHz         1,105.92 MHz       Share
==========================================  =================  =================  ========
``op_valid``, ``op_data``, input            510 ps             453.4 ps           50.14%
``opa_data``, ``opb_data``, input           460 ps             408.9 ps           45.22%
``res_valid``, ``res_data``, output         460 ps             408.9 ps           45.22%
``reg_*``, ``rst_n``, input and output      400 ps             355.7 ps           39.33%
every other port in ``func``                460 ps             408.9 ps           45.22%
every port in ``shift``                     4 ns               4 ns
==========================================  =================  =================  ========

The share is that of the period. The faster grade keeps each share, and its
register budget is rounded up to 355.7 ps, since 355.6 ps would fall short
of 39.33%. Scan shift runs at 100 MHz in both grades.

The minimum delay is 0 ps on every port. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF. Setup is closed at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation and 30 ps of
uncertainty, and hold at the slow and fast corners with 8 ps. The SRAM macro
has a typical view only, so it is derated by 10%, and every figure that
depends on it is an estimate. The derate lengthens its delays and also its
setup and hold times at every input, in both modes.

Libraries
---------

Flops are LVT. The clock tree, its gates included, is built from SLVT
cells, so that the latest clock arrival stays within 350 ps (see Clock
tree). SLVT cells may make up at most 32% of all cells, and
RVT is allowed. ``DFFHQx4`` is not used, because it has no scan
twin.

Floorplan
---------

The outline is a 3:2 rectangle with the long edge north, and its core is
sized so that the synthesized cells and the 16 macros fill 48% of it. The
floorplan script computes it from the synthesized netlist. At RTL freeze the
outline was fixed, and the flow settings now give the core as 3,780 sites by
499 rows, so a later netlist changes the utilization and not the outline.

======================================  ==========================================
Quantity                                Value, frozen netlist of run ``final09``
======================================  ==========================================
Standard cells                          68,705
Standard-cell area                      8,699.8 um2
Macro area                              16 x 8.36 x 33.6 um = 4,494.3 um2
Core area at 48%                        (8,699.8 + 4,494.3) / 0.48 = 27,488 um2
Core, 3,780 sites by 499 rows           204.120 by 134.730 um
Die, with an 8-row margin               208.440 by 139.050 um, 1.499 to 1
Cells and macros over the core          47.98%
======================================  ==========================================

The south part of the core holds the banks in four groups of four, side by
side from west to east. A group is two rows of two macros, stacked with no
standard-cell rows between them. In each row the left macro is mirrored
(``MY``) so that its pins face east, the right macro is ``R0`` with its pins
facing west, and both banks' read-modify-write logic sits in the channel
between them. The outer macros of groups 0 and 3 sit flush with the west and
east core edges, and the lowest row sits flush with the south edge.

The channel is sized from its contents. Four banks' logic takes about
441 um2, 1,000 hold buffers for the macro inputs about 73 um2, and a quarter
of the result path about 70 um2, so 584 um2 in all. Filled to 50% over the
67.2 um height of two macros, that asks for 17.4 um of rows, and 2 um halos
on either side give a channel of 21.44 um. A group is then 38.16 um wide.
The three gaps between groups share the remaining 51.48 um, 17.16 um each,
which leaves rows of 13.16 um between the halos. The flow removes rows
shorter than 14 um, which would get no tap cells, so the gaps are covered by
placement blockages. The clock tree's leaf buffers, which the sizing
leaves out, take as much of each channel as its hold buffers, about 3%
each (run record ``clock_release2.rst``), so the tree stage adds six to
eight points to a channel's fill against four to five in the band. Global
placement therefore runs at the lowest density that the cells allow, and a
partial blockage over each channel holds it to 92% of that density until
the cells have their places. Band quarter 1, the second from the west,
holds the operand registers, whose port hold repair adds about 1,000
buffers at the tree stage, and a blockage holds it to 95% in the same way.
In run ``release5_eco`` the routed channels are 55.7% to 58.9% full and
the band quarters 54.0% to 59.1%, within the 60% that the floorplan check
allows (run record ``signoff_release5.rst``).

North of the banks lies the array band, which the placer fills by timing.
The four columns gather in the middle of the band, under the operand
registers along the north edge, the rotation unit lies in the west half,
and the sequencer and register block lie in the northwest, next to the
operation and register ports (``runs/place_base.png``). A column therefore
does not stand over its own bank group. Its crossbar and result wires reach
the banks through the channels between the groups on M5 and M7.

The band holds no unit regions, for two measured reasons. Flat synthesis
keeps a unit's name only on its registers, so a region could hold a unit's
registers but not its logic. Regions that hold the logic too need the unit
hierarchy kept in synthesis, and that netlist has 28% more cell area than
the flat one, 11,143 against 8,700 um2. Over the rows that the outline
leaves for standard cells, about 18,470 um2 once the macros, the blocked
gaps and the halos are taken off, it would stand at 60% before any clock
tree or repair, against the 48% start that the wiring needs. On the frozen
outline such regions do not fit. Column strips sized for 60% fill leave less room between
columns 1 and 2 than the rotation unit needs, and with strips sized for
70% global placement stops at a utilization of 301% (run record
``unit_floorplan.rst``). Without regions, the release run met setup at the
slow corner with 15.7 ps to spare. Its worst path runs from the sequencer's
``busy_count`` in the west to the staging registers of column 0 in the
east, so the control fan-out to column 0 is where the next setup margin
would come from.

============================  ===========================================  =================
Pins                          Edge                                         Layer
============================  ===========================================  =================
``op_valid``, ``op_data``     north, west end                              M5
``opa_data``, ``opb_data``    north, middle                                M5
``res_valid``, ``res_data``   north, east part                             M5
``reg_*``, ``rst_n``,         west, above the bank stacks                  M4
``scan_*``
``clk``                       west, 2 to 7 um above the south core edge    M4
============================  ===========================================  =================

Every signal pin stands where release 1.1 put it, in both speed grades.
The flow's pin placement of run ``release9`` followed the edges above, and
``scripts/freeze_pins.sh`` copied its table to ``flow/pin_positions.tcl``,
which ``flow/pins.tcl`` reads in every run. ``make check-pins`` compares the
two grades' abstracts name for name and shape for shape.

The ``clk`` pin faces the west macro of bank group 0, which sits flush with
the west and south core edges, so no row lies near it. The clock trunk's
root buffer stands in the first rows east of that macro's halo, about
12.6 um from the pin in the release run, and the first clock wire crosses
the macro to reach it.

Signals route on M1 to M7. The operand broadcast runs east and west on M4 and
M6, and the crossbar and result wires run north and south on M5 and M7
between the groups.

Power grid
~~~~~~~~~~

The grid uses the M1 and M2 followpins, M5 and M6 straps over the standard
cells, M5 straps over each macro group that meet the macros' M4 rails, and a
mesh on M8 and M9 whose straps are the block's supply pins. M6 and M8 both
run east and west, so the M5 straps carry the current up to M8 through via
stacks in which M7 is only a landing pad.

The strap pitch follows from the 2.5% limit on static drop, 17.5 mV of the
0.7 V supply. The load is 16 macros at 3 mW and at most 110 mW of logic
(9 uW a flop with all 9,000 flops clocked in every cycle, and 10 mW for the
rest), so 160 mW or 230 mA over the core, 8.5 uA/um2 on average and
15 uA/um2 over a macro. With the kit's resistances, a cell sees

=====================================================  ==========
Part of the path from the supply pin                   Drop
=====================================================  ==========
Followpins between M5 straps 5.4 um apart              0.5 mV
M2 to M5 stack at each rail crossing                   1.1 mV
M5 strap between M8 straps 10.8 um apart               2.6 mV
M5 to M8 stack                                         0.7 mV
M8 strap between M9 straps 10.8 um apart               0.3 mV
=====================================================  ==========

so about 5 mV (0.75%) on each rail, and about 3.5 mV over a macro, whose M4
rails take M5 straps 2.16 um apart. M8 straps 21.6 um apart would give
14 mV (2%), too close to the limit, and M8 and M9 carry no signals. The block
takes the whole 2.5% for itself. Where a level above it feeds the M9 straps
through its own grid, that level's drop adds to this one, and the two must
share the limit.

Clock tree
----------

The clock root is the ``clk`` pin at the southwest corner. Insertion delay
must stay within 350 ps to every flop and macro clock pin, and skew within
80 ps, at the slow corner. Each SRAM input needs about 50 ps of hold at every
corner, so the channels leave room for hold buffers.

The flow builds the top of the tree itself, because the stock tree padded
every branch with delay buffers to match the slowest gated branch. Before the
tree builder runs, it

#. moves each clock gate to the centre of its registers, builds the gates
   from their SLVT twins, and splits every gate with more than 160
   registers into copies with the same clock, enable and test enable, one
   for each group of registers by place, which turns the 23 gates into 60,
#. puts the ungated registers, 251 of them, under BUFx24 taps of at
   most 600 registers each, grouped by place, which gives one tap,
#. drives each group of about five gates from a BUFx16f tap at its centre,
   puts a root buffer at the ``clk`` pin, and adds repeaters so that no trunk
   buffer lies more than 80 um from its loads, and
#. takes the macros' clock pins off the clock.

Every trunk and tree cell is SLVT, so that balancing, hold repair and
routing see the delays that the block signs off with. The tree builder then
grows only the trees below the gates and the register taps, from BUFx8
buffers with the wires estimated on M5 and without dummy loads. A tree
buffer drives about nine registers, and BUFx8 takes 44% less energy per edge
than the BUFx16f of the trunk.
After it, the flow hangs each SRAM's two clock pins one level above the
register leaves, on the net below the bank's own gate whose leaf buffer lies
nearest, and delays each early branch with BUFx4f buffers at its clock input
until the branch lies within 45 ps of the latest sink. The trunk gets a
non-default rule of double spacing.

The SRAM tap is one leaf buffer, about 20 ps at the slow corner, ahead of
the registers beside it. Each SRAM input needs 50 ps of hold at every
corner, so the earlier clock takes that much off the hold repair of every
SRAM input and gives it to the read path's setup. The write data come from
a register a short hop away and give up as much. Off the leaves, the two
pins of 25 fF each no longer slow the registers' clock.

On the routed block the net below each bank's root buffer lies on M2 and M3
like a leaf net, and the two pins at its far end would slow the far leaf
buffers of that net too much for the skew limit. The timing ECO's first
round therefore moves each SRAM's clock pins to a ``BUFx12f`` of their own,
fed from the net above the root buffer and placed 3 um west of the pins,
before it repairs hold. The SRAM stays one buffer ahead of the registers
beside it.

The farthest sinks lie about 340 um of Manhattan distance from the root. At
the slow corner a trunk stage of LVT BUFx16f and M5 wire costs about 0.5 ps
per um, and an SLVT stage less. Built in LVT, the routed tree of the release
runs reached its latest sink at 357.8 ps, 8 ps over the limit, and at
308.4 ps once an ECO had moved its cells to SLVT (run records
``clock_slvt.rst`` and ``signoff_release.rst``). Built in SLVT, the tree
reaches its latest sink at 320.7 ps at the tree stage of run ``release2``
(run record ``clock_release2.rst``). The registers at the ports must also
lie within 5% of the period (51 ps) of the mean clock arrival, because the
port budgets count from that mean.

Spare cells
-----------

The base layout holds groups of spare cells, so that a late change of a few
dozen gates and about two dozen registers can be made in metal alone. Global
placement's finish adds them (``flow/spare_cells.tcl``) before the scan
chains are stitched, and finds the band, the channels and the units by
query. A group is a block of cells about 4 um wide.

=================================  ======  =====  ====================================================
Spare                              Group   Dense  Serves
=================================  ======  =====  ====================================================
``SDFHx1`` (LVT scan flop)         2       6      a new register, already on the clock and a chain
``NAND2xp5``, ``NOR2xp33``         4 + 4   6 + 8  any logic, with inverters
``INVx1``                          4       8      inversion, and the scan flops' inverted output
``AO21x1``, ``OA21x2``             2 + 2   4 + 4  set and clear terms of a register's next state
``AO22x1``                         1       2      a 2-input multiplexer, with an inverter on the select
``XOR2xp5``                        1       2      compare and parity
``BUFx2`` (LVT)                    2       3      a tap on a critical net, next to its source
``HB1xp67``                        2       3      a hold delay
``TIEHIx1``, ``TIELOx1``           1 + 1   1 + 1  a constant that a metal change sets
=================================  ======  =====  ====================================================

Twelve groups stand on a grid of six by two over the array band and two in
each bank channel, one in each macro row's height. That puts every row
within 23.9 um of a group's centre in a straight line, 33.8 um in Manhattan
distance. The flow measures the straight reach on the rows every 2 um and
stops over 25 um (``MXU_SPARE_REACH``). Two dense groups stand at the centre
of the register block's registers and at the sequencer's operation register,
where status and error logic gathers and where a change taps the decoded
operation. That makes 22 groups, 638 cells, 52 of them flops, and
58.4 um2, 0.9% of the synthesized cells.

Each group has its own ``TIELOx1`` that holds every spare input low. Outputs
stay open, and every combinational spare and tie is ``dont_touch``, so no
repair step resizes or removes it. The flow connects the supplies first,
since ``global_connect`` skips a ``dont_touch`` cell. The ``TIEHIx1`` and
``TIELOx1`` spares are separate from that tie and have open outputs.

The spare flops take ``clk`` without a clock gate, so they are sinks of the
tree from the base on, a change adds no sink, and their clock runs whenever
the logic that they join needs it. A gate per group with its enable tied low
was tried and dropped: in the functional mode its test enable is held at 0
too, and in the shift mode OpenSTA passes no edge through a gate whose test
enable is held at 1, so the spare flops were clocked in no mode and the
sign-off found the scan inputs after them unconstrained. The tree stage of
that run also stopped with a crash in both grades. The clock trunk drives
the spare flops from taps of their own, because on the functional
registers' tap they were its latest sinks, 1 ps inside the insertion limit
at the tree stage. Each spare group has a ``BUFx4f`` tap at its centre, and
a ``BUFx24`` regional tap drives about six group taps, with no tree below.
An earlier plan of one ``BUFx24`` with a tree for about 16 flops by place
reached groups in two channels through long leaf wires, and four spare
flops saw 68.8 ps of clock slew at the typical corner, over the 60 ps
limit (run ``b14``). The open clock costs about
0.26 mW at the typical corner with the spare taps' trees, measured at the
tree stage of a trial with 52 spare flops, against 0.6 mW of margin in the
983.04 MHz grade. Their ``SE`` is on the scan enable net of the nearest
flop, and the stitching puts them on the chains with the other flops, so a
change that uses them needs no restitching. Their ``D`` is tied low, so they
shift and capture zeros.

The spares count in the fill of every channel and band quarter. A standard
group takes about 2.4 um2 and a dense one 5.2 um2, so a band quarter with
three groups gains about 7 um2, 0.21% of its rows.

The metal revision field ``ID[11:8]`` comes from four ``mxu_revision_bit``
cells, each a ``TIELOx1`` of its own. A metal change sets a bit by moving
its net to a spare ``TIEHIx1``. The base reads the field as 0.

Fault register change
---------------------

A late change adds the ``FAULT`` register and sets the metal revision to 1,
as the metal change of *MXU interface* describes. No run has signed it off,
and the block's build does not make it. It is made in metal alone,
from the spare cells above, so the RTL, the testbench and the cases of
release 1.2 stay as they are. The change is the patch ``eco/fault.patch``,
which ``make eco-source`` applies to a copy of the sources under
``build/eco/src``. *MXU verification* describes its tests.

For an operation presented in cycle *t*, the sequencer registers
``event_overrun`` or ``event_illegal`` at edge *t + 1*. By that edge the
operation register may already hold the next operation, so the sequencer
also registers ``operation_q[6:0]`` at edge *t + 1*, as ``drop_operation``,
and passes it to the register block beside the events. At edge *t + 2*
``STATUS`` sets its flag, and ``FAULT`` loads ``drop_operation``, the rule
bit from ``event_overrun`` and the illegal bit from ``event_illegal`` if
``valid`` is clear or a write to ``FAULT`` clears it at that edge. A write
accepted in cycle *u* clears ``FAULT`` at edge *u + 1*, as it writes any
other register, whatever its data. Reset takes precedence over both.

==================================  =================  =====  ==============================================
Register in the flat netlist        Module             Flops  Function
==================================  =================  =====  ==============================================
``u_sequencer.drop_operation``      ``mxu_sequencer``  7      Opcode and ``op_data[6:4]`` of the operation
                                                              that the events of the same edge judge
``u_regs.u_fault.opcode``           ``mxu_fault``      4      ``FAULT[3:0]``
``u_regs.u_fault.field``            ``mxu_fault``      3      ``FAULT[6:4]``
``u_regs.u_fault.rule``             ``mxu_fault``      1      ``FAULT[8]``
``u_regs.u_fault.illegal``          ``mxu_fault``      1      ``FAULT[9]``
``u_regs.u_fault.valid``            ``mxu_fault``      1      ``FAULT[15]``
==================================  =================  =====  ==============================================

``mxu_fault`` holds the ten ``FAULT`` flops and their next-state logic, and
``mxu_regs`` instantiates it with the clear strobe of a write accepted to
0x03 and adds 0x03 to its read multiplexer. Every ``FAULT`` flop has the
synchronous reset. ``drop_operation`` has none, because only an event reads
it and reset clears both event registers. All 17 flops are on the ungated
clock, so the change adds no clock gate to the RTL.

``ID[8]`` comes from ``mxu_revision_bit_set``, a module of the same shape as
``mxu_revision_bit`` built on a ``TIEHIx1``. In metal the change moves the net
of the base's ``TIELOx1`` of bit 8 to a spare ``TIEHIx1``.

Metal change flow
~~~~~~~~~~~~~~~~~

``make eco-metal`` makes the change on the signed-off base database in
these steps. No cell is added, moved or resized.

#. Yosys maps ``eco/fault_delta.sv``, the added logic between the base's
   nets, onto a Liberty of the spare types alone.
   ``scripts/eco_compare.py`` checks that the patched RTL's synthesis adds
   exactly those registers.
#. ``flow/eco_metal.tcl`` places the patch cells by their connections and
   takes the nearest free spare for each, the taps on the operation register
   first, so that each tap stands next to its source.
#. It then estimates the load of every changed net, 0.6 fF a pin and
   0.2 fF an um of its pins' half perimeter. A net whose load exceeds what
   its driver takes at 280 ps of output transition at the slow corner gets
   a spare buffer next to the driver. A base net gets one when its patch
   loads add more than 6 fF. A buffer is a ``BUFx2``, or an ``OA21x2`` or
   ``AO21x1`` with its three inputs on the net. The nets go heaviest first,
   since the groups at the register block run short of buffers.
#. ``flow/eco_route.tcl`` routes only the changed nets in a scratch
   session, in which every other net is special wiring of the same shapes,
   and copies their wires into the database. The router keeps no corner
   spacing to special wiring, so the stage checks the changed database with
   the router's rule check around the patch, blocks the layer over each
   marker that names a patch net, and routes again, up to six passes. It
   stops if any other net changed or a marker stays.
#. ``make route-check`` recounts the router's violations, and the flow
   writes the final report and the GDS.

The sign-off configuration of the change holds the base's database under
``[frozen]``, with no exception.
