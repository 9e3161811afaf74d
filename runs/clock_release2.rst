SLVT clock tree and early SRAM taps
===================================

In the signed-off release run the tree stage added 4,245 hold buffers, and
on the final database the bank channels were 63.2% to 64.7% full and band
quarter 1 62.1%, against the plan's 60%. The tree was built from LVT cells,
and an ECO moved it to SLVT after routing, so balancing and hold repair had
worked on other delays than sign-off's.

Cause
-----

``make fill-report`` follows every hold buffer of a database to the
register and SRAM pins beyond it, and counts each channel's and band
quarter's rows by cell class. On ``release/4_cts.odb`` every hold buffer
was an HB4xp67 cell, so hold repair already had the delay cells, which
``cts_finish.tcl`` frees for it alone. The hold need came from the clocks.
A buffer string on a net that branches counts for every pin beyond it, so
the rows overlap.

=============================================  =============  =============
Pins beyond the hold buffers                   ``release``    ``release2``
=============================================  =============  =============
SRAM inputs                                    1,831          1,185
Bank ``written_data``, beside the write data   1,170          1,019
Operand registers behind the ports             832            691
Column staging ``v_chain``                     318            344
Hold buffers                                   4,245          3,375
=============================================  =============  =============

The SRAM clock pins hung on register leaves, so each SRAM was clocked with
the registers beside it, and every input took nearly its full 50 ps of hold
from buffers. The bank's ``sum_data`` register drives both the SRAM's write
data and ``written_data``, so the same strings serve both. The two clock
pins (25 fF each) also slowed the registers on their leaf. The operand
registers are clocked late in the window, while their port budget counts
from the mean arrival.

In each channel the tree took as much room as hold repair did (share of the
channel's 1,172 um2 of rows):

==============================  ==============  ==============
Channel content                 ``release``     ``release2``
==============================  ==============  ==============
All cells after placement       54.7% to 56.7%  54.6% to 56.7%
Hold buffers at the tree stage  3.7% to 4.9%    2.8% to 3.1%
BUFx16f leaves                  2.4% to 3.0%    2.7% to 3.5%
Dummy loads                     0.5% to 0.9%    none
==============================  ==============  ==============

Fix
---

Commit ``1a36a1f`` and ``055f28a`` changed the tree stage:

#. The clock gates, the trunk and register taps, the tree builder's buffers
   and the balancing buffers are SLVT cells from the start.
#. Each SRAM's two clock pins hang on the net one level above the register
   leaf, so the SRAM is clocked one leaf buffer, about 20 ps, ahead of its
   registers, and off the leaves.
#. The tree builder inserts no dummy loads.
#. The ECO stage no longer swaps the tree or splits SRAM leaves, and
   ``make signoff`` runs one ECO round.

Runs ``ctsa`` (items 1 and 2) and ``ctsb`` (all three) built the tree on the
placed database of ``release``, four threads each. ``ctsb`` also asked the
builder for BUFx8 cluster buffers (``-sink_clustering_buffer``), which gave
one BUFx8 and left every leaf a BUFx16f, so that flag was dropped. Run ``release2`` is
``make signoff`` on a clean clone of ``055f28a`` with twelve threads, whose
netlist also keeps the rotation unit's register names.

=================================  ============  ============  ============  ============
After the tree stage               ``release``   ``ctsa``      ``ctsb``      ``release2``
=================================  ============  ============  ============  ============
Hold WNS before repair, fast (ps)  -67.4         -61.1         -46.4         -42.5
Hold TNS before repair, fast (ps)  -67,134       -45,790       -38,683       -35,678
Hold buffers added                 4,245         3,399         3,356         3,375
Setup WNS after repair, slow (ps)  -19.4         -0.5          -0.1          +0.1
Insertion delay, slow (ps)         393.5         325.9         325.9         320.7
Skew, slow (ps)                    73.7          70.2          71.8          69.1
SRAM clock pins, slow (ps)         not split     262 to 308    262 to 308    256 to 298
Register clock pins, slow (ps)     not split     256 to 326    254 to 326    252 to 321
Bank channels full (%)             62.7 to 63.9  61.2 to 62.9  60.6 to 62.3  60.4 to 63.0
Band quarter 1 full (%)            61.7          61.3          61.0          63.1
=================================  ============  ============  ============  ============

Lines from the tree stage of ``release2``::

    CTS finish: 3375 hold buffers added
    CTS finish, after repair, slow corner: setup WNS 0.1 ps TNS 0.0 ps; hold WNS 15.1 ps TNS 0.0 ps;
    CTS finish, after repair, fast corner: setup WNS 151.8 ps TNS 0.0 ps; hold WNS 8.9 ps TNS 0.0 ps;
    clock-report: slow corner: insertion delay 320.7 ps (limit 350.0), skew 69.1 ps (limit 80.0): ok

Global routing of ``release2`` had no overflow and 572,212 um of wire
(579,587 um in ``release``).

``runs/clock_release2.png`` shows ``release2`` after the tree stage, with
hold buffers in magenta and tree cells in navy.

Outcome
-------

The SLVT tree meets its limits at the tree stage with 29 ps to spare, and
setup after the tree stage is met, where the LVT tree left -19.4 ps. The
hold buffers fell by a fifth, and by a half on the bank registers. The fill
goal is still missed. At the tree stage of ``release2`` the channels stand
at 60.4% to 63.0% and band quarter 1 at 63.1%, so ``floorplan_fill`` stays
in ``signoff/pending``.

The tree-stage figures show where the rest lies. The SRAM pins still span
256 to 298 ps, not the early end of the window, because the SRAMs of the
late branches stay late. The BUFx16f leaves take 2.7% to 3.5% of each
channel, and the operand registers, clocked late against a budget that
counts from the mean, keep 691 pins behind hold buffers, most of them in
band quarter 1, where hold buffers take 3.5% of the rows.

Run ``ctsc`` built the tree on the placed database of ``release2`` with
``CTS_BUF_LIST`` set to BUFx8 and BUFx12, three threads. The leaves became
BUFx12 and BUFx8, hold repair added 3,047 buffers, and the channels stood at
59.3% to 62.1% and band quarter 1 at 62.3%. The slower leaves cost 16 ps of
insertion delay (337.0 ps, skew 66.8 ps) and left setup at -13.3 ps after
the tree stage, so they were not taken into the flow.

Run ``ctsd`` gave the 433 registers within three cells of a data port a
tap of their own, balanced to within 70 ps of the latest sink instead of
45 ps, so that they lie early in the window. The operand registers moved
from 275 to 283 ps to about 255 ps, but hold repair grew to 3,463 buffers
and the pins of the operand registers behind hold buffers to 832, and band
quarter 1 stayed at 63.0%. The change was not kept. The worst hold path
into ``operand_a[5]`` at the fast corner shows why the ports need repair at
all::

    157.77   input external delay   (clock at the register that sets the mean)
    193.50   hold14879/Y (HB4xp67)
    239.57   hold14880/Y (HB4xp67)
    192.66   u_sequencer.operand_a[5]/CLK
     43.89   slack (MET)

The port budget counts from the register whose slow-corner arrival is the
mean, which at the fast corner clocks 35 ps ahead of the operand registers.
One HB4xp67 (34 ps at the fast corner) would leave 9 ps, below the 10 ps
hold margin, so repair adds two to each such pin. The hold margin and the
size of the hold cells, not the tree, set the rest of the count.

Run ``ctse`` built the tree on the placed database of ``release2`` with a
hold margin of 5 ps instead of 10, two threads. Hold repair added 2,476
buffers, the pins of the operand registers behind them fell to 486, and
the channels stood at 59.7% to 62.5% and band quarter 1 at 61.9%, with
+4.1 ps of hold at the fast corner. Final hold at the fast corner was
+8.3 ps in ``release2_eco`` with the 10 ps margin, so a smaller margin
leaves less for routing to take, and the ECO round would then repair more.
Runs ``ctsf`` and ``ctsg`` built the tree with BUFx12 as the only tree
buffer, with hold margins of 5 and 10 ps, four threads each:

====================================  ============  ============  ============  ============
Tree stage of ``release2``'s netlist  ``release2``  ``ctse``      ``ctsf``      ``ctsg``
====================================  ============  ============  ============  ============
Tree buffers                          BUFx12, 16f   BUFx12, 16f   BUFx12        BUFx12
Hold margin (ps)                      10            5             5             10
Hold buffers added                    3,375         2,476         2,238         2,911
Insertion, skew, slow (ps)            320.7, 69.1   320.7, 69.1   325.0, 71.9   325.0, 71.9
Setup WNS after repair, slow (ps)     +0.1          +0.1          -1.7          -1.7
Hold WNS after repair, fast (ps)      +8.9          +4.1          +4.9          +9.4
Bank channels full (%)                60.4 to 63.0  59.7 to 62.5  58.8 to 61.5  59.2 to 62.1
Band quarter 1 full (%)               63.1          61.9          61.4          62.1
====================================  ============  ============  ============  ============

No setting of the tree stage alone brings every channel and band quarter
to 60%. Placement already fills them to 54.6% to 57.6%, which leaves 2.4
to 5.4 points for the tree and its repairs. These take 3.8 to 5.4 points
even in ``ctsf``, and routing and the ECO round add about one more. None of
these settings is in the flow.

The rest of ``release2``, through its ECO round and sign-off, stands in
``signoff_release2.rst``. On its final database the channels are 61.3% to
64.4% full and band quarter 1 63.5%.
