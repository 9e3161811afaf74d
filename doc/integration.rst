MXU integration notes
=====================

This page tells you what the block hands over to the core and gives the
figures that you need to place, clock, feed, time and test it there, each
with the run that measured it. The behaviour at the ports is defined in
*MXU interface*, and the construction of the block in *MXU specification*.
Figures are for ``COLUMNS = 4``.

Source of the figures
---------------------

The figures below come from release 1.4, the hand-off. Run ``b19`` built
the 983.04 MHz grade with one ``make signoff`` of the release commit,
``a097ec5``, from a fresh clone, and its ECO variant is ``b19_eco``. The
1,105.92 MHz grade is not signed off at that commit (README, section
Releases). Its figures come from variant ``b18f_eco`` of run ``b18f``,
whose stages up to the final report ran at ``217537d``, its ECO rounds at
``a495b12`` and its last ECO stage at ``332e160``. Each sign-off
ended with SIGNOFF PASS, every own check passed, and every bank channel and
array band quarter lies within the plan's 60% fill. Both grades come from
one RTL and one flow and differ in their functional clock, their port
budgets and the flow variant's results. Where a table gives one value, it
holds for both.

==============================  ==========================================================
Record                          What this page takes from it
==============================  ==========================================================
``runs/signoff_release14.rst``  Flow, ECO, sign-off and own checks of both grades. Its
                                title is *Runs of release 1.4*, and this page calls it
                                the sign-off record.
``runs/signoff.csv``            The sign-off's figures of both grades as numbers, in
                                the rows ``mxu`` and ``mxu_1106``
``runs/index.rst``              The rows of ``b19`` and ``b18f``
``README.rst``                  The limit of each figure, from its section Targets
==============================  ==========================================================

==========================  ==================================  ==================================
Item                        983.04 MHz                          1,105.92 MHz
==========================  ==================================  ==================================
Period                      1,017.25 ps                         904.225 ps
Build                       ``make signoff``                    ``make signoff GRADE=1106``
Sign-off configuration      ``signoff/mxu.toml``                ``signoff/mxu_1106.toml``
Functional constraints      ``constraints/func.sdc``            ``constraints/func_1106.sdc``
Shift constraints           ``constraints/shift.sdc``           ``constraints/shift_1106.sdc``
Views                       ``build/views/``                    ``build/views_1106/``
==========================  ==================================  ==================================

Both grades place every pin where release 1.1 put it
(``flow/pin_positions.tcl``), and ``make check-pins`` finds the pins of
their LEF views equal. The RTL since release 1.1 changes three paths
within their stages and behaves cycle for cycle as release 1.1 at the
functional ports, except that ``res_data`` is now zero in the first cycle
after a cycle with ``rst_n`` low whatever the power-up state.

Where no record holds a figure, this page says that it was not measured and
names the command that would measure it.

The SRAM macro ``fakeregfile_128x64`` has a typical timing view only, which
the sign-off derates by 10% at every corner, its setup and hold times
included. Every figure that rests on the
SRAM's timing is therefore an estimate. This page marks each such figure
*SRAM typical*, which covers the timing slack, the arcs of the Liberty
models, the clock figures and the power.

Hand-off views
--------------

``make views FLOW_VARIANT=b19_eco`` writes the views of the routed
block into ``build/views/``, and ``make views GRADE=1106
FLOW_VARIANT=b18f_eco`` into ``build/views_1106/``. None of
them is committed. The target stops when a view is missing or empty. Each Liberty model is written at one
corner in an OpenROAD session of its own, from the functional constraints
without input drivers. Its arcs count from the ``clk`` pin with the block's
tree propagated, so they contain the block's insertion delay.

=======================  ==========================================================
File                     Content
=======================  ==========================================================
``mxu.gds``              Layout, streamed with the platform's layer map. The SRAM
                         macros have no layout in the kit and stay empty cells.
``mxu.lef``              Abstract with outline, pins and obstructions. Every layer
                         that the block uses is obstructed over the whole outline.
``mxu_slow.lib``         Timing model at SS, 0.63 V, 100 C, *SRAM typical*
``mxu_fast.lib``         Timing model at FF, *SRAM typical*
``mxu.v``                Routed netlist
``mxu.spef``             Parasitics. The kit has one set of extraction rules for
                         every corner, so one file serves both.
``mxu_func.sdc``         Constraints of the functional mode, as the timer resolved
                         them on the extracted tree
``mxu_shift.sdc``        Constraints of the scan shift mode, resolved in the same way
``mxu_scan_chains.txt``  Order of every scan chain, a copy of the flow's
                         ``scan_chains.txt`` (see `Scan`_)
=======================  ==========================================================

No record gives every arc of the two models. Read them from ``mxu_slow.lib``
and ``mxu_fast.lib`` once ``make views`` has run. In runs
``b19`` and ``b18f`` the target wrote and checked all nine views and
loaded them beside a wrapper netlist (sign-off record). Loaded that way, the models
give these two arcs, which the load step prints:

=============================  ============  ============  ============  ============
Arc                            983.04 SS     983.04 FF     1,105.92 SS   1,105.92 FF
=============================  ============  ============  ============  ============
``op_valid`` setup at ``clk``  152.1 ps      45.9 ps       85.4 ps       30.6 ps
``clk`` to ``res_valid``       243.4 ps      144.0 ps      232.9 ps      137.4 ps
=============================  ============  ============  ============  ============

Placement in the core
---------------------

The block is a 3:2 rectangle of 208.440 by 139.050 um (28,983.6 um2) with
its long edge north. The operation, operand and result pins lie on that
edge, so turn it toward the vector register file. The outline has been
fixed since RTL freeze (*MXU specification*, section Floorplan). The pin
spans below, in um from the die's southwest corner, are those of release
1.1, whose pin table ``flow/pin_positions.tcl`` now places every pin. The
LEF holds the exact pin positions.

=================================  =====  ====  =======================================  =====
Pins                               Edge   Pins  Span (um)                                Layer
=================================  =====  ====  =======================================  =====
``op_valid``, ``op_data``          north  65    4.2 to 20.8, the west end                M5
``opa_data``, ``opb_data``         north  384   25.0 to 129.2, the middle                M5
``res_valid``, ``res_data``        north  257   133.4 to 204.3, the east part            M5
``reg_*``, ``rst_n``, ``scan_*``   west   107   about 71.4 to 137.1, from 2 um above     M4
                                                the bank stacks to 2 um below the north
                                                edge
``clk``                            west   1     2.0 to 7.0, the south end                M4
=================================  =====  ====  =======================================  =====

The ``clk`` pin lies where the core's clock spine ends, facing the west
macro of bank group 0. Signals use M1 to M7 inside the block.

The supply pins are the straps of the block's mesh on M8 and M9, which carry
no signals. The M8 straps are 0.544 um wide and run east and west, and the
M9 straps are 1.6 um wide and cross them. Both lie on a 10.8 um pitch from
an offset of 2.0 um (``flow/pdn.tcl``).

Latencies
---------

Cycle *t* is the cycle in which the core presents the operation (*MXU
interface*, section Cycles and edges).

===============================  ======  ================================  ================================  =====
Figure                           Cycles  From                              To                                Limit
===============================  ======  ================================  ================================  =====
Bank read latency, every bank    6       ``READ`` on ``op_valid`` and      ``res_valid`` and ``res_data``    7
                                         ``op_data``, cycle *t*            in cycle *t + 6*
Accumulate latency               4       Partial-product register of a     SRAM write of its bank word       7
                                         product, edge *t + 3 + k*         at edge *t + 7 + k*
Gram matrix of 16 users          4,096   First operation of a matrix on    First operation of the next       4,096
                                         ``op_data``                       matrix
===============================  ======  ================================  ================================  =====

The three figures come from the bench in the sign-off of
``b19`` and ``b18f``, which gave the same counts (sign-off record, and ``bench_bank_read_cycles``,
``bench_accumulate_cycles`` and ``bench_gram_cycles`` in
``runs/signoff.csv``). They are cycle counts and do not rest on the SRAM's
timing.

The testbench measures the bank read latency as the distance from each
``READ`` to its ``res_valid``. It pairs reads with results in order, and it
reports the figure only when all 16 banks return after the same distance.
It also checks in every cycle that ``res_valid`` comes exactly 6 cycles
after a ``READ`` and at no other time.

The partial-product register lies inside the array, so the testbench
measures the accumulate latency at the ports. Each probe of the workload
marks a ``GRAM`` whose products are the last update of a bank word. The
testbench computes that word from the operands and finds the least
distance from the ``GRAM`` on ``op_data`` to a ``READ`` on ``op_data``
whose lane of ``res_data`` returns it. It
subtracts 9, for the 3 cycles to the partial-product register, the 7
further products and the edge by which the read follows the write, less
the read's own 2 edges to the SRAM, and reports the largest result over
the probes. The distance itself is the figure that you schedule by. A
``READ`` presented 13 cycles after a ``GRAM`` is the first that returns its
full update (*MXU interface*, section Latencies). Assertions in the RTL
check the 3 cycles and the 4 cycles in every RTL run (*MXU specification*,
section Accumulate latency).

Clock
-----

The block's tree starts at the ``clk`` pin. The project's own report
(``make clock-report``) takes the latest arrival at every flop and SRAM
clock pin on the routed database with its extracted parasitics, and holds
both corners to the limits that the specification sets at SS. It gives no
mean arrival. The sign-off measures the mean arrival at the registers, from
which the port budgets count.

==============================  ============  =========  ==============  ==============  ==============
Figure                          Report        Corner     983.04 MHz      1,105.92 MHz    Limit
==============================  ============  =========  ==============  ==============  ==============
Insertion delay, latest sink    clock report  SS         317.7 ps        312.4 ps        350 ps
Insertion delay, latest sink    clock report  FF         220.1 ps        211.7 ps        350 ps
Skew                            clock report  SS         68.5 ps         62.1 ps         80 ps
Skew                            clock report  FF         50.4 ps         46.4 ps         80 ps
Mean arrival at the flops       clock report  SS         277.9 ps        275.0 ps
Mean arrival at the flops       clock report  FF         192.2 ps        188.6 ps
Mean arrival at the registers   sign-off      SS         255.7 ps        253.3 ps
Mean arrival at the registers   sign-off      FF         177.6 ps        174.4 ps
Skew                            sign-off      not named  60.4 ps         55.4 ps
Port skew, ``func``             sign-off      SS         23.1 ps         18.0 ps         5% of period
Clock-pin slew                  sign-off      TT         26.9 ps         31.0 ps
==============================  ============  =========  ==============  ==============  ==============

Every figure in the table is *SRAM typical*. The SRAM clock pins are sinks
of the clock report. Each SRAM's two pins hang on a buffer of their own,
fed from the net above its bank's root buffer, and their load comes from
the typical view (*MXU specification*, section Clock tree). The clock
report's figures stand in the sign-off record,
section Own checks, and the sign-off's in its section Sign-off. The clock
report's mean is over the flops alone, and the sign-off's over the
registers by its own extraction, so the two differ. The port skew limit is
5% of the period, 50.9 ps at 983.04 MHz and 45.2 ps at 1,105.92 MHz,
within which the registers at the ports must lie from the mean. The port
skew above is the ``func`` mode's over its registers at the ports, 792 at
983.04 MHz and 794 at 1,105.92 MHz, largest at SS, from the check
``port_skew/func/SS/clk`` in the sign-off's ``report.json`` under
``build/signoff/mxu/`` or ``build/signoff/mxu_1106/``. The sign-off's
summary figure ``port_skew_ns`` in its report (35.9 ps and 34.9 ps) is
the ``shift`` mode's, which counts every register against a limit of
0.5 ns.

Since release 1.1 the operand registers at the north edge and the result
path's registers take their clock through a clock gate, as the banks and
columns did before. They lie within the port window like every other
register at the ports.

Balance the core's tree to the mean arrival, not to the pin. Deliver the
edge to ``clk`` ahead of the edge at the core's registers that face the
block's ports, by the mean arrival at each corner, because the budgets of
`Port timing`_ count from the block's register at that mean.

Port timing
-----------

A budget is the time that the core may take outside the block, counted from
the mean clock arrival. Every input is registered near its pin and every
output comes straight from a register (*MXU specification*, section Timing
budgets).

==================================  ================  ================  ================
Ports                               Direction         983.04 MHz        1,105.92 MHz
==================================  ================  ================  ================
``op_valid``, ``op_data``           input             510 ps            453.4 ps
``opa_data``, ``opb_data``          input             460 ps            408.9 ps
``res_valid``, ``res_data``         output            460 ps            408.9 ps
``reg_*``, ``rst_n``                input, output     400 ps            355.7 ps
every other port in ``func``        input, output     460 ps            408.9 ps
every port in ``shift``             input, output     4 ns              4 ns
==================================  ================  ================  ================

Each budget of the faster grade keeps its share of the period. The register
budget is rounded up from 355.6 ps (``constraints/func_1106.sdc``).
The minimum delay is 0 ps on every port. The sign-off drives every input
with ``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF. Setup is closed
at SS with 5% on-chip variation and 30 ps of uncertainty, and hold at SS and
FF with 8 ps.

The slack of both grades is *SRAM typical* (sign-off record):

=======  ======  ================  ================  ================  ================
Mode     Corner  Setup, 983.04     Hold, 983.04      Setup, 1,105.92   Hold, 1,105.92
=======  ======  ================  ================  ================  ================
func     SS      +17.9 ps          +14.1 ps          +9.8 ps           +16.2 ps
func     TT      +185.2 ps         +15.7 ps          +150.8 ps         +11.7 ps
func     FF      +259.6 ps         +10.2 ps          +209.0 ps         +10.9 ps
shift    SS      +5.32 ns          +14.1 ps          +5.45 ns          +16.2 ps
shift    TT      +5.46 ns          +15.7 ps          +5.55 ns          +11.7 ps
shift    FF      +5.54 ns          +10.2 ps          +5.60 ns          +10.9 ps
=======  ======  ================  ================  ================  ================

At 983.04 MHz the worst setup path runs from the sequencer's
``operation_q[2]`` into ``a_chain[0][10]`` of column 0's operand staging,
and the worst hold path, at FF, is a scan hop from bank 12's
``lookup_i[9]`` into bank 13's ``crossbar_q[12]``. At 1,105.92 MHz the
worst setup path runs from the sequencer's ``operation_q[5]`` into the
enable of column 1's clock gate, and the worst hold path, at FF, is a scan
hop from column 2's ``coefficient_a_q[1]`` into column 1's
``coefficient_a_q[2]``. Every one of them lies inside the block.

Reset
-----

``rst_n`` is synchronous and active low, and the block has no asynchronous
reset. It is registered once near its pin and then fanned out. The capture
of ``op_valid`` and of a register request takes ``rst_n`` straight from the
pin, so nothing is accepted at an edge that ends a cycle with ``rst_n`` low.

* One cycle with ``rst_n`` low resets the block.
* ``res_valid`` and ``reg_ack`` are low in every cycle that follows a cycle
  with ``rst_n`` low.
* Every register of the map returns to its reset value, the sticky flags
  clear, the rotation coefficients return to ``Ca = 1`` and ``Cb = 0``, and
  every operation in flight is abandoned.
* The SRAM keeps its contents, except the words that operations in flight
  would still have written, whose contents are unspecified. A word that has
  not been written since power-up is unspecified too.
* The first cycle with ``rst_n`` high is the first in which an operation and
  a register request are accepted. A request that you hold through the
  reset is accepted in that cycle.

*MXU interface*, section Reset, gives every case. Two checks cover it.

* The four-state reset check (``make xprop``) passed on the RTL and on the
  synthesized netlist in the own checks of runs ``b19`` and ``b18f``. It
  starts with every register and SRAM word unknown and holds ``rst_n`` low
  for one cycle and, in a second run, for three. From the first cycle after
  the first one with ``rst_n`` low, it expects ``res_valid`` and
  ``reg_ack`` to be known and ``res_data`` and ``reg_rdata`` to be zero
  while their valid is low. A read of ``ID`` presented in the first cycle
  with ``rst_n`` high must be acknowledged two cycles later.
* The reset check from random power-up states (``make reset-outputs``) runs
  the RTL at four and three columns from 500 random states for each of the
  two reset lengths, with nothing presented. It expects every output but
  ``scan_out`` to be zero from the first cycle after the first one with
  ``rst_n`` low. The four-state simulation clocks a register whose gate
  enable is unknown, so only this check shows a gate that stays closed at
  the first edge of a reset.

Scan
----

=========================  ===========================================================
Item                       Value
=========================  ===========================================================
Chains                     16, from ``scan_in[i]`` to ``scan_out[i]``
Lengths                    580 or 581 flops on ``b19_eco`` and ``b18f_eco``
Order file                 ``scan_chains.txt`` beside the placed database, and
                           ``mxu_scan_chains.txt`` among the views
Shift clock                ``clk`` at up to 100 MHz, the 10 ns of the ``shift`` mode
``scan_en`` in shift       High, timed from its port with a 0 to 4 ns input delay
``scan_en`` in operation   Low, held constant by the ``func`` constraints
=========================  ===========================================================

The flow swaps every flop for ``SDFHx1_ASAP7_75t_L`` and stitches the
chains by location after global placement. The walk passes through each
bank channel and then through the array band, so that the hops between
flops stay inside a region. The order file gives the order
of every chain. For each chain it has a line ``chain <i> <flops>
scan_in[<i>] scan_out[<i>]``, followed by the flops from ``scan_in[i]`` to
``scan_out[i]``, one instance name a line. The chain lines give the lengths
of a run, and ``make scan FLOW_VARIANT=b19_eco SCAN_ODB=<database>``
prints them for the database that it flushes.

Each flop passes its ``QN`` output to the next flop's scan input, so the
data is inverted at every flop. ``make scan`` prints the resulting polarity
of every chain. On ``b19_eco`` and ``b18f_eco`` it found the chains of the
routed netlist as the order file gives them and passed after 3,225 shift
cycles over all 16 chains (sign-off record).

``scan_en`` drives the ``SE`` pin of every scan flop and of every clock
gate, so every gated register shifts while it is high. Because the ``func``
constraints hold ``scan_en`` at 0, only the ``shift`` mode times it, so
change it in cycles of the shift clock. The scan flush shifts with
``rst_n`` and ``scan_en`` high and captures single edges with ``scan_en``
low, all with a 10 ns clock.

Power
-----

The sign-off measures power while the final netlist runs the workload case,
three back-to-back Gram matrices at full rate (*MXU verification*, section
Test cases). It then takes the static drop on each rail at that power. It
counts each SRAM bank at 3 mW. The limit on the drop is 2.5% of the 0.7 V
supply, 17.5 mV, on each rail (*MXU specification*, section Power grid).

==========================  ================  ================  ================  ================
Figure                      983.04 MHz        Left for the      1,105.92 MHz      Left for the
                                              core's grid                         core's grid
==========================  ================  ================  ================  ================
Power at the workload, TT   96.44 mW                            102.37 mW
Static drop, VDD            1.28% (8.97 mV)   1.22% (8.53 mV)   1.37% (9.57 mV)   1.13% (7.93 mV)
Static drop, VSS            1.31% (9.14 mV)   1.19% (8.36 mV)   1.39% (9.76 mV)   1.11% (7.74 mV)
==========================  ================  ================  ================  ================

Power and drop are *SRAM typical* (sign-off record, and ``power_mw`` in
``runs/signoff.csv``). The power limit is 96.6 mW at 983.04 MHz and
108.6 mW at 1,105.92 MHz. Each share left for the core is the
2.5% limit less the block's figure. Where the core feeds the M9 straps
through its own grid, that grid's drop adds to the block's, so keep the
drop of the core's grid up to the M9 straps within that share.

Power and drop at SS and FF were not measured. The specification's limits
fix the power check at the typical corner, in mode ``func`` on the workload
run, so a figure at another corner needs a sign-off configuration of its
own, which the project does not keep.

Metal change
------------

Release 1.4 holds spare cells for a later change in metal alone. The first
one planned adds the register ``FAULT`` and sets the metal revision field
to 1. It has not been signed off, and the block's build does not make it,
so release 1.4 reads ``ID[11:8]`` as 0 and address 0x03 as undefined.
Firmware tells the two apart by ``ID``.

=======  ==========  ======  =====================  =====================
Address  Register    Access  Release 1.4            After the change
=======  ==========  ======  =====================  =====================
0x00     ``ID``      R       ``0x4D58_0004``        ``0x4D58_0104``
0x03     ``FAULT``   R/WC    undefined, reads 0     first dropped
                                                    operation, reset 0
=======  ==========  ======  =====================  =====================

*MXU interface*, section Metal change, gives the fields of ``FAULT`` and
the edge at which a drop is recorded. A change in metal keeps the ports,
pins, outline, placement and clock tree of its base, so a core that
integrated release 1.4 would need new views but no new floorplan.
