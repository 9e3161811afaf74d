Paths of the 1,105.92 MHz grade
===============================

This record measures release 1.1 against the 1,105.92 MHz grade before
anything was changed, and gives the reason of each change that the grade
took. The grade's clock period is 904.225 ps, 12.5% shorter than the
1017.25 ps of the 983.04 MHz grade, and its port budgets keep their share of
the period (``constraints/func_1106.sdc``).

How the paths were measured
---------------------------

``make speed-classes`` (``scripts/speed_classes.tcl``) times a placed or
clock-tree database at the slow corner with its placement estimates, the
flow's clock wire setting and the constraints beside the database. It takes
one path per endpoint and puts each into a class by its startpoint and
endpoint.

======================  ================================================================
Class                   Endpoints
======================  ================================================================
``bank_loop``           Registers and SRAM inputs of a bank: the read-modify-write loop
``sram_to_group``       Result path registers whose path starts at an SRAM read port
``operand_to_staging``  Staging registers of the array (none failed, so not listed)
``array_cells``         Multiplier and product registers of the columns
``rotation_rsqrt``      Registers of the rotation unit and its reciprocal square root
``crossbar``            Crossbar registers
``result``              Other result path registers
``control``             Sequencer and register-map registers
``port``                Paths that start at an input or end at an output
``clock_gate_enable``   ``ENA`` pins of the clock gates
``scan``                Paths from ``scan_en`` or ``scan_in`` and into ``SE`` and ``SI``
======================  ================================================================

For the worst path of each class the table splits the arrival into the
launching register's clock arrival, the SRAM's clock-to-output, the cells'
delay and the wire delay. For a path from an input the clock share is its
budget counted from the mean clock arrival. The flow's constraints leave
``scan_en`` free, so the ``scan`` class is timed at the functional period
here, while the sign-off holds ``scan_en`` at 0 in ``func`` and times it at
10 ns in ``shift``.

Release 1.1 at the new period
-----------------------------

Run ``sg0`` took release 1.1's RTL and flow, with the grade's constraints,
through placement and the clock tree at 8 threads (``make place`` and
``make cts`` with ``GRADE=1106``). After placement, with ideal clocks:

==================  =========  =======  =====  ===============
Class               Endpoints  Below 0  < -50  Worst (ps)
==================  =========  =======  =====  ===============
``array_cells``     2,200      19       0      -5.8
``bank_loop``       5,984      10       0      -4.2
``rotation_rsqrt``  844        36       0      -4.6
every other class   19,783     0        0      +18.9 or better
==================  =========  =======  =====  ===============

After the clock tree, with the tree propagated and the flow's repair done
at both corners:

=====================  =========  =======  =====  ======  =====  =====  =====  ====
Class                  Endpoints  Below 0  < -50  Worst   Clock  SRAM   Cells  Wire
=====================  =========  =======  =====  ======  =====  =====  =====  ====
``rotation_rsqrt``     844        73       0      -38.7   305.3  0.0    795.5  40.1
``port``               1,045      17       0      -37.5   625.3  0.0    498.6  13.0
``array_cells``        2,200      87       0      -17.0   318.9  0.0    809.3  5.6
``bank_loop``          5,984      28       0      -14.2   266.3  239.8  604.4  3.8
``scan``               18,204     48       0      -12.4   678.5  0.0    255.0  83.4
``clock_gate_enable``  60         2        0      -1.8    304.9  0.0    606.0  73.1
``crossbar``           1          0        0      +21.0   304.9  0.0    747.5  51.3
``control``            31         0        0      +79.0   269.7  0.0    734.6  27.5
``result``             376        0        0      +301.4  293.4  0.0    448.7  51.5
``sram_to_group``      140        0        0      +344.2  274.5  239.8  202.6  34.0
=====================  =========  =======  =====  ======  =====  =====  =====  ====

Times are in ps. No endpoint lies below -50 ps, and 255 lie below 0. The
workload power estimate of this database (``make power-estimate``, with the
activity of a sign-off power check run at the grade's period) is 53.6 mW
of cell and SRAM power, against 47.3 mW for release 1.1's tree stage at
983.04 MHz. The sign-off adds 3 mW for each SRAM to that, about 48 mW, so
the estimate points to about 101.6 mW against the goal of 108.6 mW.

What limits each class
----------------------

Rotation unit
   Of the 73 misses, 49 end in the scaling stage's ``scaled`` registers,
   22 in the reciprocal square root's ``error_q``, ``step_low`` and
   ``step_high``, and one each in ``square`` and ``norm``. The worst path runs from ``rsqrt.reciprocal[6]``
   through a 12 by 16 bit multiply and the rounding addition into
   ``scaled[1][27]``. Its cells are SLVT nearly throughout, so sizing has
   little left to give. The launching register is clocked 64.8 ps after the
   capturing one.

Port paths
   All 17 misses end at ``reg_rdata``. The worst runs from ``rst_n``, whose
   budget is 355.7 ps, through two buffers and a 168 ps hold buffer into the
   read enable. The hold buffer sits on the ``rst_n`` branch that also
   feeds the request capture, whose hold needs it.

Array cells
   Of the 87 misses, 42 end in ``product_i`` and ``product_q`` and 45 in
   the four partial multiplies, 72 of them in columns 0 and 1. The worst multiply path
   starts at a staging register whose inverter drives 11 Booth selects with
   a 130 ps slew. The worst product path starts at ``multiply_shift``, goes
   through a buffer, an inverter and an ``AND5`` that decode the rounding
   constant (213 ps), and only then enters the adder and the shift. Both
   launch 50 to 60 ps after their capture.

Bank loop
   The misses end at ``sum_data``. The worst path leaves the SRAM 239.8 ps
   after its clock, passes the base select and then 12 carry cells in a
   row. ABC maps the flat design against the required time of its deepest
   cone, a multiplier, and recovers area on every faster cone. It sees no
   SRAM clock-to-output, so it leaves the bank adder as a ripple chain. In
   release 1.1 the worst bank path started at ``lookup_match_sum`` instead,
   whose select fans out to all 64 bits of the base before the adder.

Scan, clock-gate enables
   The scan misses are ``scan_en`` paths into ``SE`` pins of bank 14, which
   the sign-off does not time at this period. The two enable misses are
   within 2 ps.

Changes and their reasons
-------------------------

Each RTL change restructures logic within stages that the path already
spans, so that with ``scan_en`` low and from a reset every functional port
behaves cycle for cycle as in release 1.1.

=============================  =================================================  ================================
Change                         What it does                                       Reason above
=============================  =================================================  ================================
Bank base select               ``lookup_use_sram`` is decided a cycle early, the  Bank loop: the select's fan-out
(``rtl/mxu_bank.sv``)          bypass copies are chosen first, and the SRAM       and the four-way select ahead of
                               word passes one two-way select                     the adder
Rotation scaling split         The scaling stage registers the products by the    Rotation unit: the 12 by 16 bit
(``rtl/mxu_rotation.sv``)      upper 8 and the lower 7 reciprocal bits, the       multiply and rounding in one
                               latter with the rounding constant, and the         stage
                               coefficient stage adds them before its shift
Rounding decode one stage      ``multiply_rounding`` is decoded from              Array cells: the 213 ps decode
earlier (``rtl/mxu_cmac.sv``)  ``element_shift`` and registered beside            ahead of the product adder
                               ``multiply_shift``
Fixed pin positions            Every signal pin stands where release 1.1 put it   Both grades share one footprint
(``flow/pins.tcl``)            (``flow/pin_positions.tcl``)
=============================  =================================================  ================================

A change that was tried and dropped: keeping each bank adder a module of
its own through mapping, so that ABC maps it against its own depth. Run
``sg2`` synthesized 468 cells (51.6 um2) for each of the 32 adders, which
took the block from 69,134 to 78,794 cells and its standard-cell area from
8,665 to about 9,600 um2, the growth nearly all in the bank channels, whose
fill is held to 60%. It was not placed.

Changes judged at the clock tree stage
--------------------------------------

Run ``sg1`` placed the bank select change alone. At placement the bank
loop's worst slack went from -4.2 to -1.3 ps and its misses from 10 to 4.
Run ``sg4`` took the bank select and the rotation split through the clock
tree at 7 threads:

=====================  =========  =======  ======  =======  =======  =====  =====  =====
Class                  Endpoints  Below 0  < -50   Worst    Clock    SRAM   Cells  Wire
=====================  =========  =======  ======  =======  =======  =====  =====  =====
``rotation_rsqrt``     896        5        0       -1.0     288.9    0.0    767.1  46.5
``array_cells``        2,200      5        0       -0.6     320.2    0.0    775.6  7.5
``bank_loop``          5,984      1        0       -0.1     275.8    239.8  577.3  6.1
``clock_gate_enable``  60         0        0       +8.2     328.2    0.0    616.9  45.0
``scan``               18,308     0        0       +12.9    690.7    0.0    163.4  108.6
``port``               1,045      0        0       +18.8    637.5    0.0    438.7  15.3
=====================  =========  =======  ======  =======  =======  =====  =====  =====

Every other class has more than +65 ps. Of 29,041 endpoints 11 lie below
0, against 255 in ``sg0``, and the worst slack is -1.0 ps against -38.7 ps.
The rotation unit's misses now end in ``scaled_high``, the upper partial
product. The port paths have +18.8 ps. No change was aimed at them, so their
margin depends on where hold repair puts its buffers on the ``rst_n``
branches, which was not read for this run. The workload estimate is 53.7 mW, the
same as ``sg0``: the split adds 52 registers to the rotation unit, which
idles behind its clock gate in the workload.

Run ``sg3`` took the same RTL through the 983.04 MHz grade's flow to the
clock tree. Its worst class is ``rotation_rsqrt`` at +0.2 ps, the bank
loop has +63.6 ps against +2.6 ps for release 1.1 at the same stage, and
the channels are 54.5% to 56.8% full and the band quarters 52.3% to 57.6%
(``make check-floorplan`` on its clock tree database).

Run ``sg5`` took all three RTL changes through the clock tree at 5 threads.
One endpoint, in ``scaled_high`` of the rotation unit, lies below 0, at
-0.1 ps. The array cells' worst slack went from -0.6 to +0.3 ps, the bank
loop's is +0.4 ps and the port paths' +7.9 ps. The rounding registers add
128 flops, and the workload estimate rose from 53.7 to 53.8 mW. The full
runs started from this RTL (``runs/signoff_release10.rst``).
