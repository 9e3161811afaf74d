MXU verification
================

The block is tested by a self-checking top-level testbench, ``tb/mxu_tb.sv``,
against test cases that the reference model writes. The model,
``model/mxu_model.py``, follows *MXU interface* and *MXU specification*
cycle by cycle at the ports and bit for bit in the arithmetic. The testbench
was written from those two pages and the case format below, not from the RTL.

Test cases
----------

``make vectors`` runs ``model/make_cases.py``, which writes one file for each
case into ``tests/cases/``. Each file is generated and says so in its first
line.

=============  =======================================================================
Case           Content
=============  =======================================================================
``workload``   Three back-to-back 16-user, 64-antenna Gram matrices at full rate,
               alternating the register sets, with the previous matrix read in the
               free cycles, then the last matrix read. Probes on every column measure
               the accumulate latency. Reads cover all 16 banks.
``rotation``   ``PIVOT`` and ``ROT`` sequences with ``b = 0``, ``|b|`` much smaller than
               ``|a|``, ``a = b = 0``, the largest operand values and random pairs, at
               several rounding shifts, and ``PIVOT``, ``PIVOT``, ``ROT`` at every legal
               spacing with ``READ`` operands in the free cycles
``hazards``    Updates to one word 1, 2 and 3 cycles apart and interleaved with other
               addresses, every bank read in every lane, bank conflicts, reads against
               accumulates, every issue rule broken, a late ``GRAM`` on column 1,
               reserved opcodes
``regs``       Every register read and written, undefined addresses, ``STATUS``
               clearing, writes to both sets while operations are in flight
``reset``      Resets of one and of several cycles, alone and in mid-traffic with
               operations and a register request in flight, and an operation and a
               register request in the first cycle after each reset
=============  =======================================================================

Case format
-----------

A case file is plain text with one event on each line. Numbers are hexadecimal
without a prefix, except cycles and counts, which are decimal. A line that
starts with ``#`` is a comment. Cycle 0 is the first cycle after the initial
reset, in which ``rst_n`` is high. Before it the testbench holds ``rst_n`` low
for 8 cycles with every other input low.

=================================================  ==========================================================
Line                                               Meaning
=================================================  ==========================================================
``OP <cycle> <op_data> <opa_data> <opb_data>``     ``op_valid`` high in that cycle with these values (16, 48
                                                   and 48 hex digits)
``REQ <cycle> <write> <addr> <wdata>``             ``reg_req`` high from that cycle with these fields, held
                                                   until the cycle of the matching ``ACK`` line, inclusive
``ACK <cycle> <rdata>``                            ``reg_ack`` expected high in that cycle with ``reg_rdata``
                                                   (8 hex digits)
``RES <cycle> <res_data> [<mask>]``                ``res_valid`` expected high in that cycle, and ``res_data``
                                                   equal to the value in every bit where the mask (64 hex
                                                   digits, default all ones) is 1
``RST <cycle> <count>``                            ``rst_n`` low for ``count`` cycles from that cycle
``MARK <cycle> <label> [<value>]``                 A label for the testbench's figures, described below
``END <cycle>``                                    The last cycle of the case
=================================================  ==========================================================

``REQ`` and ``ACK`` lines pair in order. Inputs that no line drives are low in
that cycle, and ``op_data``, ``opa_data`` and ``opb_data`` are zero when
``op_valid`` is low. In every cycle the testbench compares ``res_valid`` and
``reg_ack`` with the lines, ``res_data`` under its mask when ``res_valid`` is
high, and checks that ``res_data`` and ``reg_rdata`` are zero when their
valid is low.

Labels
~~~~~~

=====================  =================================================================
Label                  Meaning
=====================  =================================================================
``matrix``             The first operation of a Gram matrix is presented in this cycle
``probe_op <lane>``    A ``GRAM`` is presented in this cycle whose products are the last
                       update of the word that the probe reads in that lane
``probe_read``         A ``READ`` of that word is presented in this cycle
=====================  =================================================================

Testbench figures
-----------------

The workload run prints three figures.

``FIGURE gram_cycles N``
  The largest distance between consecutive ``matrix`` labels. The workload
  case ends with a ``STATUS`` read that expects zero, so a run in which every
  line matched has accepted every operation. The figure is printed only then.

``FIGURE bank_read_cycles N``
  The distance from each ``READ`` to its ``res_valid``, which the testbench
  checks is the same for all 16 banks. The banks of a ``READ`` follow from its
  ``op_data``. Reads pair with results in order, in runs without ``RST``
  lines.

``FIGURE accumulate_cycles N``
  For each probe, the testbench computes the probe's expected word from the
  probe operation's operands, finds the least distance from the
  ``probe_op`` to a ``probe_read`` whose lane returns that word, and
  subtracts 9, as *MXU interface* derives. The figure is the largest over
  the probes.

Runs
----

======================  ==============================================================
Plusargs                Run
======================  ==============================================================
``+test=workload``      the workload case, and the activity for power
``+test=rotation``      the rotation case
``+test=hazards``       the hazards case
``+test=regs``          the regs case
``+test=reset``         the reset case
======================  ==============================================================

Each run reads ``tests/cases/<test>.txt``, has a watchdog, and ends with
``BENCH PASS`` or ``BENCH FAIL``. All runs together take less than 40 seconds
in Verilator.

Gating bench
~~~~~~~~~~~~

A clock gate whose enable is stuck on changes nothing at the ports, so the
testbench cannot see it. ``tests/gating/mxu_gating_tb.sv`` is a second bench
of ``mxu`` for that fault, which the sign-off runs beside the first as an
extra bench in its coverage and mutant checks (``+test=gating``). A probe,
``tests/gating/mxu_gate_probe.sv``, is bound into every clock gate cell and
counts its edges. It finds its gate from its own instance path, which works
in the RTL and in the flattened copy that the mutant check builds.

The bench runs short directed sequences and marks each cycle of each of the
23 gates as idle, active or free. It fails when an idle gate gives an edge,
when an active gate gives none, or when a gate gives two edges in one cycle.

==========================  ==================================================
Gate                        Edges
==========================  ==================================================
Operand                     One for each cycle with ``op_valid`` high, none
                            otherwise
Rotation                    1 to 10 for a ``PIVOT``, none while idle
Result                      6 for a ``READ``, none while idle
Bank                        3 for a ``READ`` and 11 for a ``GRAM`` or ``ROT``
                            that writes the bank
Column                      11 for a ``GRAM`` or ``ROT``
==========================  ==================================================

Every gate must also give edges in reset and in scan shift. The sequences
cover a Gram-only stretch, pivots, rotations, single and back-to-back
reads, register traffic, a wait of 400 cycles, resets of one and three
cycles, dropped operations and the three cases below. The bench prints a
line for each sequence as it finishes, with the edges of every gate, and
ends with ``BENCH PASS`` or ``BENCH FAIL``.

Read against accumulate
  A ``GRAM`` on column 0 accumulates into bank 0, and a ``READ`` of bank 0
  samples the bank's read port at the edge of the column's last product.
  The bench requires the usual edges of both operations and then reads
  ``STATUS`` with ``read_conflict`` set, which shows that the bank's
  ``event_read_conflict`` was high.

Power-up and reset
  The bench holds ``rst_n`` low for the first 8 cycles. The internal reset
  is high for edges 1 to 8, and every gate except the operand gate must
  pass each of them, so edge 1 reaches every register that has a reset.
  Edge 0 is free for every gate but the result gate, because the internal
  reset and the valid bits hold their power-up values before it. The
  result gate takes ``rst_n`` from the pin as well, so it must also pass
  the edge at the end of every cycle with ``rst_n`` low, edge 0 included.
  Later the bench resets the block for two
  cycles while a Gram segment, ``READ`` operations and a ``PIVOT`` are in
  flight. Every gate but the operand gate must pass the reset edges and
  stand still after the last one, so a valid bit that keeps its value
  through the reset shows as an idle gate that is clocked. A ``GRAM`` and a
  ``READ`` presented in the first two cycles with ``rst_n`` high then need
  their usual edges.

Scan shift while busy
  ``scan_en`` is high for 10 cycles in the middle of a Gram segment with a
  ``READ`` in each free cycle, followed by a ``PIVOT``. Every gate, the
  operand gate included, must pass every edge of those cycles, and the
  operations need their usual edges before and after.

``scripts/gating_negative.sh`` builds the bench against copies of ``rtl/``,
each with one change, and requires the result below. Where the table names
a line of the bench, the run must print it. The sign-off runs the bench from
a start of zeros. The script also runs the unchanged copy from all ones and
from random values, where edge 0 may pass on any gate but the operand gate.
CI runs the script, which takes about 3 minutes with two build threads.

=================================  ===========================================  ==========================================
Copy                               Change                                       Result
=================================  ===========================================  ==========================================
``unchanged``                      None                                         ``BENCH PASS`` from zeros, all ones and
                                                                                random values
``operand_gate_on``                Operand enable stuck on                      ``BENCH FAIL``
``rotation_gate_on``               Rotation enable stuck on                     ``BENCH FAIL``
``result_gate_on``                 Result enable stuck on                       ``BENCH FAIL``
``bank_conflict_term_removed``     ``event_read_conflict`` left out of the      ``BENCH PASS``
                                   bank enable
``read_conflict_lost``             ``event_read_conflict`` never set            ``BENCH FAIL`` at the ``STATUS`` read
``bank_reset_term_removed``        Reset left out of the bank enable            ``BENCH FAIL``, bank 0 not clocked at
                                                                                cycle 1, from zeros and from all ones
``rotation_valid_reset_lost``      The rotation unit's valid bits shift on      ``BENCH FAIL``, rotation gate clocked
                                   in reset                                     after the reset in mid-operation
``scan_enable_tied_low``           ``SE`` of the wrapper's gate cell tied to 0  ``BENCH FAIL`` in scan shift while busy
=================================  ===========================================  ==========================================

No sequence at the ports lets ``event_read_conflict`` open a bank alone.
The bank sets it at the edge that loads ``lookup_valid`` from
``crossbar_valid``, and reset clears both, so ``lookup_valid`` is high
whenever ``event_read_conflict`` is. The copy without the term therefore
gives the edges of the RTL, and the script requires it to pass, so that an
RTL change that makes the term matter shows as a miss. Only a power-up
state or a scan load can set the flag without ``lookup_valid``, and the
bench can set neither, because it does not reach inside ``dut``.

The bench has these gaps. The rotation gate is held only to 1 to 10 edges
for each ``PIVOT``, and too few edges would show only in the coefficients,
which the first bench checks. No operation is dropped by an issue rule. In
the RTL a gate with ``SE`` high passes every edge whatever its enable, so
the copy with ``SE`` tied to 0 fails the idle scan shift as well as the busy
one, and the script requires the line of the busy one.

Reset from random power-up states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-outputs`` runs ``tests/reset/mxu_reset_tb.sv`` on the RTL with
Verilator, which gives every register and SRAM word a random value at power
up. It holds ``rst_n`` low from cycle 0 for one cycle and, in a second run,
for three, presents nothing and checks every cycle from cycle 1 to 12
cycles after the reset. ``res_valid`` and ``reg_ack`` must be low and
``res_data`` and ``reg_rdata`` zero in each. ``scan_out`` shows the chains'
last flops and is not checked. The script ``scripts/reset_outputs.sh``
builds the bench at four and three columns and runs each build from 500
seeds for each reset length. It then builds two spoiled copies of ``rtl/``
at four columns and requires a failing run of each within the same seeds.

==============================  =========================================  ==========================================
Copy                            Fault                                      Required verdict
==============================  =========================================  ==========================================
``result_gate_without_rst_n``   The result path's gate opens on the        ``RESET FAIL``, ``res_data`` not zero in
                                registered reset alone, as before the      cycle 1 in about one run in a hundred
                                mend of ``rst_n`` into its enable
``reg_ack_without_rst_n``       ``reg_ack`` loads the accepted request     ``RESET FAIL``, ``reg_ack`` high in
                                without ``rst_n``                          cycle 1
==============================  =========================================  ==========================================

The four-state reset check (``make xprop``) also checks from cycle *m + 1*,
but it passes the first copy. An unknown gate enable makes an unknown clock
edge, which Icarus treats as an edge, so the output register loads zero.

Surviving mutant
~~~~~~~~~~~~~~~~

Since the rotation gate of commit ``b5a5a18``, the sign-off's mutant check
proves this mutant equivalent, so that it changes no output under any
inputs (run ``release9_eco``). The rest of this section gives the argument
and the proof made before that, for the RTL without the gate.

The sign-off draws 30 mutants of the whole design and 20 of its control
logic on each run. In the clean sign-off runs of commits ``99e51e0`` and
``055f28a`` the same mutant survived (run records ``signoff_release.rst``
and ``signoff_release2.rst``). It inverts bit 1 of the stage index in
``pair_b[PAIR_DELAY]`` on line 113 of ``rtl/mxu_rotation.sv``, so that the
scaling stage reads the pivot element ``b`` from stage 5 of the pair delay
line instead of stage 7. The same change on lines 111, 112 and 114 reads the
other parts of the pair from stage 5.

The ``rotation`` case ends with a section aimed at it. The section presents
``PIVOT``, ``PIVOT`` and ``ROT`` at every pair of spacings from 2 to 17
cycles between the two ``PIVOT`` operations and from 16 to 19 cycles between
the second ``PIVOT`` and the ``ROT``, which gives 64 sequences. The two
``PIVOT`` operations of a sequence carry different random pairs, with no
element zero. Every free cycle between the first ``PIVOT`` and the ``ROT``
carries a ``READ`` with fresh random operands, so the operand ports never
rest at zero there. The ``ROT`` words are read back and checked against the
model.

The section does not kill the mutant. The bench was run on a copy of the
repository with the mutation made by hand, on the line that was then line
106 and then in turn on lines 104, 105 and 107 (lines 91 to 94 before the
clock gates of the power goal were added, and lines 111 to 114 since the
scaling split of commit ``be9c82f``). Every run of every copy ended with ``BENCH PASS``,
which shows only that the 64 sequences do not tell the mutant apart. The
reason that no sequence can is the following. For a ``PIVOT`` presented in
cycle *t*:

#. The sequencer accepts it at edge *t + 1*, and stage 0 of the delay line
   loads the pair at that edge. Stage 0 loads for an accepted ``PIVOT``
   and at no other edge.
#. Stage 7 holds the pair from edge *t + 8*. The scaling stage registers it
   at edge *t + 9*, and the coefficients load at edge *t + 10*.
#. At edge *t + 9* stage 5 holds what stage 0 held after edge *t + 3*. The
   two stages differ only if a ``PIVOT`` presented in cycle *t + 1* or
   *t + 2* was accepted. Rule I1 drops one in cycle *t + 1*, so only a
   second ``PIVOT`` in cycle *t + 2* with another pair makes them differ.
#. The wrong coefficients of the first ``PIVOT`` then hold in cycles
   *t + 11* and *t + 12* only, because the second ``PIVOT`` loads its own
   at edge *t + 12*. A ``ROT`` presented in cycle *u* copies the
   coefficients at edge *u + 1*, so only a ``ROT`` presented in cycle
   *t + 10* or *t + 11* would see them. Rule I5 drops such a ``ROT``.
#. The second ``PIVOT`` computes right coefficients unless a third follows
   in cycle *t + 4*, and so on. The last ``PIVOT`` of such a chain is
   always right, and rule I5 holds every ``ROT`` until 16 cycles after it.

A dropped ``PIVOT`` does not load the delay line. A reset clears the valid
bits of the rotation pipeline and returns the coefficients to ``Ca = 1`` and
``Cb = 0``. So sequences that break the issue rules or contain resets cannot
expose the mutant either.

Formal proof
~~~~~~~~~~~~

You run the formal proof of this argument with ``make formal``. It checks
the unmodified RTL with SymbiYosys, writes its work to ``build/formal``, and
ends with ``FORMAL PASS`` or ``FORMAL FAIL``. It passes only when the proof
holds, the spoiled copy described below fails, and both covers are reached.
The whole run takes 10 s.

The check module ``formal/mxu_coefficient_check.sv`` instantiates ``mxu``
with every input free and every output open. Yosys keeps only the cone of the
checks, which is the sequencer with its issue rules and operand registers,
the internal reset register, and the valid bits and pair delay line of the
rotation unit. The run stops if that cone holds a latch, a gated clock or a
multiplier. The proof reads its own clock gate wrapper,
``formal/mxu_clock_gate.sv``, which passes the clock through, so the gates
of the operand registers and the rotation unit are open in it. The gating
bench below checks when each gate opens.

Beside the coefficient register the module keeps a shadow bit that loads
at the same edges. Reset clears it. At an edge where ``valid[8]`` is high it
loads whether ``pair_a`` or ``pair_b`` differed between stages 5 and 7 at the
scaling edge before. An accepted ``ROT`` copies the coefficients at an edge
where ``column_rotate`` and the ``column_load`` bit of any column are high.
At that edge ``mxu_staging`` loads ``coefficient_a_q``, ``coefficient_b_q``
and ``u_q`` from the coefficients.

=======================  ===========================================================
Property                 Statement
=======================  ===========================================================
``coefficients_clean``   No accepted ``ROT`` copies the coefficients while the
                         shadow bit is set.
``next_load_pending``    While the shadow bit is set, ``valid[7]`` or ``valid[8]``
                         is high, so the next ``PIVOT`` loads its coefficients
                         within two edges. The induction needs this step.
``tainted_loaded``       Cover. The shadow bit is set.
``rotation_copied``      Cover. An accepted ``ROT`` copies the coefficients.
=======================  ===========================================================

The properties are checked in every cycle after the first edge at which the
internal reset register is high, which every reset that *MXU interface*
describes gives.
No input is constrained, so the proof takes in sequences that break the
issue rules and resets of any length at any time. It holds for
``COLUMNS = 4`` and under the two-valued logic of the formal tools.

The spoiled copy is the sequencer with the rule I5 window cut from 16 to 9
cycles, which the script writes into ``build/formal``. In its
counterexample the reset is high at step 0, the sequencer accepts a
``PIVOT`` at step 1 and a second one with another pair at step 3, and a
``ROT`` accepted at step 12 copies the first ``PIVOT``'s coefficients.

=========  ==========================  ================================================  ======
Part       Design                      Result                                            Time
=========  ==========================  ================================================  ======
proof      RTL as written              Both assertions hold, by k-induction over 14      3 s
                                       steps with ``smtbmc`` and ``yices``
spoiled    Rule I5 window of 9 cycles  ``coefficients_clean`` fails at step 12           4 s
cover      RTL as written              Shadow bit set at step 11, ``ROT`` copy at        3 s
                                       step 1
=========  ==========================  ================================================  ======

Two facts take the proof to the ports. They are read from the RTL and are
not checked by the tools.

* The mutant's coefficient register equals the design's while the shadow bit
  is clear. The mutation changes only the parts that the scaling stage
  multiplies, and these are equal when stages 5 and 7 agree. The norm, the
  exponent and the zero flag come from stage 0 in both.
* A ``GRAM`` load also copies the coefficients into ``coefficient_a_q`` and
  ``coefficient_b_q``, but the column reads that copy only while
  ``rotate_q`` is set. Only a ``ROT`` load sets ``rotate_q``, and it
  reloads the copy at the same edge.

With these facts, no sequence at the ports in functional operation tells
the mutant apart from the design. The shadow bit compares all four parts of
the pair, so this holds for each of lines 111 to 114. The scan chains of the
netlist read the coefficient register directly, so it holds only with
``scan_en`` at 0.

Reciprocal bit 14
~~~~~~~~~~~~~~~~~

The sign-off runs of both grades on commits ``4eb304e`` and ``7a12a5a``
left one mutant alive, number 16. It holds ``reciprocal[14]`` of ``mxu_rsqrt``, which the
rotation unit uses as bit 7 of ``scale_high``, at 1. You run
``make rsqrt-proof`` to show that this bit is already 1 for every norm that
the unit can form, so that the mutant changes no output.

The script ``scripts/rsqrt_sweep.sh`` builds the Verilator bench
``tests/rsqrt/mxu_rsqrt_sweep.cpp`` around ``mxu_rsqrt`` alone in
``build/rsqrt``. The bench presents every norm from 0 to 2^24, one per
clock, and compares ``reciprocal`` and ``exponent`` with
``rotation_coefficients`` of ``model/mxu_model.py``, using the model's seed
table. The norm is the sum of the squares of four signed 12-bit parts, so
it never exceeds 4 * 2048^2 = 2^24, and the sweep covers every value that
the unit can present. For norm 0 the bench checks only ``norm_zero``,
because the coefficient register then loads ``Ca = 1`` and ``Cb = 0``
without reading the reciprocal.

Over the nonzero norms the reciprocal lies between 16384 and 32756, so bit
14 is always set. The lower bound is reached exactly, first at norm 16382
and again at norm 2^24. The script then sweeps a copy of the module whose
default seed, which only norm 2^24 uses, is lowered by 1, and requires that
sweep to fail there with bit 14 clear. It prints ``RSQRT PROOF PASS`` only
when the RTL passes all 2^24 + 1 norms and the copy fails. The whole run
takes about 30 s on one thread, and CI runs it.

Own checks
----------

Besides the sign-off command, the project checks the flow's databases with
scripts of its own. ``make ci`` runs them on the placed database, and
``make signoff`` on the final one. ``make negative`` then runs each of them
on a spoiled copy of its input, which ``tests/negative/`` writes, and passes
only when every check fails there with the miss that the fault causes. CI
runs it after placement.

============================  ========================  ============================================  ====================================
Check                         Command                   Spoiled input                                 Expected misses
============================  ========================  ============================================  ====================================
Utilization and floorplan     ``make check-floorplan``  Banks 11 and 15 removed, bank 0 moved 1 um    ``utilization``, ``macro count``,
                                                        east, the cells of channel 1 moved into       ``macro edges``, ``channel 0``,
                                                        channel 0 and those of band quarter 1 into    ``band quarter 0``
                                                        band quarter 0
Scan chains in the database   ``make check-floorplan``  The scan input of one stitched flop opened    ``scan chains``
Scan flush                    ``make scan``             The same database                             Chains that differ from the order
                                                                                                      file, ``SCAN FAIL``
SLVT share                    ``make vt-report``        Every cell that has an SLVT twin swapped      ``SLVT share`` over 32%
                                                        to it
Clock insertion delay, skew   ``make clock-report``     The placed database, which has no clock       Insertion delay at the slow corner
                                                        tree
Four-state reset              ``make xprop``            The synthesized netlist with the D input of   ``reg_ack unknown``, ``XPROP FAIL``
                                                        the ``reg_ack`` flop tied to ``1'bx``
Hand-off views                ``make views``            An empty folder, then stand-in views with     ``mxu.lef missing``, ``mxu_fast.lib
                                                        ``mxu_fast.lib`` empty and a LEF without      0 bytes, empty``, ``VIEWS FAIL``,
                                                        the block                                     ``VIEWS LOAD FAIL``
============================  ========================  ============================================  ====================================

The pin check compares the two speed grades' abstracts pin by pin, name,
direction, use, layers and shapes. ``make check-pins`` reads the LEF views
of both grades, and CI reads abstracts of both placed databases.
``scripts/check_pins_negative.sh`` then spoils the 983.04 MHz abstract
three ways and passes only when the check fails each copy.

============================  ========================  ============================================  ====================================
Check                         Command                   Spoiled input                                 Expected misses
============================  ========================  ============================================  ====================================
Pins of the two grades        ``make check-pins``       One pin moved by 0.072 um, one pin removed,   ``check-pins: FAIL`` with the moved,
                                                        one pin put on another layer, one statement   missing or relayered pin, and an
                                                        that the check does not read                  unread line
============================  ========================  ============================================  ====================================

The utilization check counts the synthesized cells, the taps and the macros
over the core and must lie between 47% and 49%. Each bank channel and each
quarter of the array band, counted from the halo above the highest macro,
may be filled to at most 60% by the cells whose centres lie in it, because
the plan sizes the channels and the column strips for about that fill.

Fault register change
---------------------

The metal change of *MXU specification*, Fault register change, is tested
on a patched copy of the sources, so that the frozen design and its cases
stay as they are. You prepare and check the copy with

.. code-block:: text

   make eco-source eco-vectors
   signoff run signoff/mxu_eco.toml --only lock,design,bench,mutants,coverage -j 5

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/``, ``model/``, both
design descriptions and ``scripts/grade_design.py`` to ``build/eco/src``,
applies ``eco/fault.patch`` there, and writes ``build/eco/design.json`` and
``build/eco/design_1106.json``, which name the copy's files from the project
root. Each bench run keeps its name and reads its case from the copy through
``+case``. ``make eco-vectors`` runs the patched model's self-checks,
regenerates every case and the 1,105.92 MHz description in
``build/eco/vectors`` and fails on any difference from the copy's files.
``signoff/mxu_eco.toml`` and ``signoff/mxu_1106_eco.toml`` hold the grades'
locked limits and the shared block settings and read the copy's design
descriptions. CI runs both make targets and the function checks of
``signoff/mxu_eco.toml``.

The patch also sets the gating bench's expected ``ID`` to revision 1. For
that reason each grade's configuration names its own gating bench, the
frozen one in ``signoff/mxu.toml`` and ``signoff/mxu_1106.toml`` and the
copy's in the two ECO configurations.

Fault case
~~~~~~~~~~

The patch adds the case ``fault``, run by ``+test=fault``. Each ``FAULT``
read in it is also checked against the value that the interface's rules
give, so the case builder stops if the model disagrees with them. The reads
and clears near a drop rely on the drop being recorded at edge *t + 2*.

===============================================  ===========================================================
Section                                          ``FAULT`` read
===============================================  ===========================================================
Reset value, then a write of all ones            0 both times
Rule I1 drops a ``PIVOT``, and a reserved        The ``PIVOT``, although the operation register holds the
operation of the other seven bits follows        reserved operation at the edge of the events
Rules I2 to I5 and both illegal kinds, each      That drop, with write data of 0, 0x8000, 0xFFFF,
as the first drop after a clear                  0x1234_5678, 0xFFFF_0000 and 1 in the clears
A reserved operation of the other bits and       The first drop, in two reads
a rule I1 drop while ``valid`` is set
Writes to ``STATUS``, ``CONTROL``,               The held drop, and ``STATUS`` reads 0 after its clear
``TILE_BASE1``, 0x0B, 0x13 and 0x23
A clear, a new drop, a second clear with data    0, the new drop, then 0, while ``STATUS`` keeps ``illegal``
of all ones
A drop at the edge of a clear                    The new drop, which replaces the held one
A clear one edge before a drop, requested in     The drop
the operation's cycle
A clear one edge after a rule I1 drop            0
Reads presented 0, 1 and 2 cycles after a drop   0, 0 and the drop, then the drop in the next read
Reset of one cycle with ``FAULT`` holding        0 in the first cycle after the reset
0x827F
Reset of one cycle with a drop presented in      0 in the first cycle after the reset, then the drop
the cycle before it, and a drop in the first     presented in that cycle
cycle after it
Reset of five cycles with a rule drop held and   0
two drops in the two cycles before it
===============================================  ===========================================================

Lock-step run
~~~~~~~~~~~~~

``make eco-lockstep`` runs the frozen RTL and the patched copy side by side
in one Verilator bench, ``tests/lockstep/mxu_lockstep_tb.sv``, on the same
random stimulus. It presents legal and illegal operations, register reads
and writes of every address, resets of one to three cycles at random times,
``op_valid`` during reset, ``scan_en`` pulses and random data on idle
ports. Each copy starts from random power-up values of its own. Every
output port must be equal in every cycle, except ``reg_rdata`` of a
``FAULT`` read and bit 8 of an ``ID`` read. Each ``FAULT`` read of the
patched copy is also compared with a reference of the rule of *MXU
interface*, and each ``ID`` read with ``0x4D58_0104``. The script
``tests/lockstep/run.sh`` builds the bench, runs each seed and prints
``lockstep: PASS`` with the cycles and reads compared. A run shorter than
100,000 cycles may miss some of the cases that the bench counts, and a
longer run that never reaches one of them fails.

``LOCKSTEP_CYCLES`` and ``LOCKSTEP_SEEDS`` set the length. CI runs one
seed of one million cycles. The review of the change ran 35 million cycles
over nine seeds, and five changed copies of the patched RTL each made the
run fail (*MXU design review*, row E8).

The bench runs the RTL in Verilator's two-state simulation with zero
delays, with four columns only. It does not check ``eco/fault_delta.sv``
or the metal netlist, which the sign-off's equivalence check covers, nor
the hold of ``drop_operation``, whose spare flops sit on ungated spare taps
while ``operation_q`` is on a gated clock. No four-state run of the patched
design was made: Icarus cannot read ``mxu_rsqrt.sv``, and ``make xprop``
reads the base's netlist.

Cases of release 1.2
~~~~~~~~~~~~~~~~~~~~

Regenerated by the patched model, the cases of release 1.2 differ in four
``ID`` reads, and ``workload``, ``rotation`` and ``hazards`` are unchanged.
The two ``FAULT`` reads of ``regs`` (cycles 9 and 117, at address 0x03)
come before the case's first drop and still read 0.

=========  ====  ====================================  ===================================================
Case       Line  Change                                Read
=========  ====  ====================================  ===================================================
``regs``   4     ``ACK 2 4d580004`` to ``4d580104``    ``ID`` after reset
``regs``   70    ``ACK 101 4d580004`` to ``4d580104``  ``ID`` after a write of all ones, which it ignores
``regs``   74    ``ACK 107 4d580004`` to ``4d580104``  ``ID`` after a write of zero, which it ignores
``reset``  156   ``ACK 304 4d580004`` to ``4d580104``  ``ID`` requested in cycle 300 and held across the
                                                       reset of cycle 301
=========  ====  ====================================  ===================================================

Results
~~~~~~~

``signoff run signoff/mxu_eco.toml --only lock,design,bench,mutants,coverage
-j 5`` on the patched copy ended with ``SIGNOFF PARTIAL``, every check that
it ran passed, and the bench gave the figures of the frozen design.

=====================  ==============================================================
Check                  Result on the patched copy
=====================  ==============================================================
bench                  6 of 6 runs pass, ``fault`` included
coverage               420 of 420 lines and 131 of 131 branches
mutants, all           29 of 30 caught. The survivor holds ``scale_high[7]`` of
                       ``mxu_rotation`` at 1. That is the reciprocal's bit 14,
                       which the sweep of Reciprocal bit 14 above shows is always
                       set.
mutants, control       20 of 20 caught
=====================  ==============================================================

The draw put one mutant into ``mxu_fault``, ``capture`` stuck at 1, which the
``regs`` run caught. The lock, design and bench checks of
``signoff/mxu_1106_eco.toml`` pass as well, and those of ``signoff/mxu.toml``
still pass on the frozen sources.

``make eco-vectors`` was shown to fail on a spoiled copy. After
``make eco-source``, the ``FAULT`` value of the ``ACK`` in cycle 30 of
``build/eco/src/tests/cases/fault.txt`` was changed from 0x8152 to 0x8153.
``make eco-vectors`` then stopped with exit status 2 and printed that line,
and a fresh ``make eco-source`` restored the copy.

Run ``b14-metal`` made the change in metal on the routed base of run
``b14`` and signed it off with ``signoff/mxu_eco.toml``. Its gate-level
simulation of the patched bench on the changed netlist (12 of 12 items),
``equiv`` against the patched RTL's synthesis and ``rtl`` against the
patched RTL passed. Its timing, electrical, routing and DRC checks failed
(run record ``signoff_release13.rst``). The formal proof and the scan flush
read the frozen sources. The four-state reset bench
``tests/xprop/mxu_xprop_tb.v`` leaves the revision field out of its ``ID``
check, so it serves both.
