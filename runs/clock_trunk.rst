Own clock trunk
===============

These runs took the placed database of ``final09`` through the clock tree
stage with an own trunk in place of the stock tree's top, to bring the
insertion delay toward its 350 ps limit. Each ran on 4 threads. Runs
``trunk1`` to ``trunk5`` used earlier states of ``flow/clock_trunk.tcl`` and
``flow/clock_balance.tcl``, and ``trunk6`` rebuilds from the committed
stage.

Cause
-----

The stock tree of ``final09`` reaches the gates of the far banks at about
290 ps and the gate of column 0 at 235 ps. A column's gate drives up to 646
registers spread over about 100 um, and its tree took about 165 ps below the
gate. The tree builder then pads every other branch with delay buffers to
match that latest branch, six of them (127 ps) on the ungated registers'
branch, so every sink lands between 413 and 485 ps at global route.

Changes
-------

``flow/clock_trunk.tcl`` runs before the tree builder.

1. It splits each clock gate that drives more than 160 registers into copies
   with the same clock, enable and test enable, each at the centre of its
   group of registers. The 20 gates become 46.
2. It puts the 2,280 ungated registers under four BUFx24 taps, grouped by
   place.
3. It drives each group of about five gates from a BUFx16f tap at the
   group's centre, puts a root buffer at the ``clk`` pin, and adds repeaters
   so that no trunk buffer lies more than 80 um from its loads.
4. It names only the nets below the gates and the register taps to the tree
   builder, which then builds those trees and balances nothing across them.

``flow/clock_balance.tcl`` runs once the tree is built and the macro clock
pins are hung. It delays each early branch with BUFx4f buffers at its clock
input until the branch's earliest sink lies within an allowed spread of the
latest sink of the block.

Results
-------

Figures are from the clock tree stage's own clock report, with placement
parasitics and clock wires estimated on M5.

=========  ===================================================  ==========  ==========  ===========  =============
Run        Trunk                                                Insertion   Skew        Setup WNS    Hold buffers
=========  ===================================================  ==========  ==========  ===========  =============
final09    stock tree                                           466.9 ps    64.3 ps     -9.3 ps      4,048
trunk1     one register tap, four gate taps, no gate copies     408.0 ps    180.0 ps    +0.3 ps      4,174
trunk2     gate copies, four register taps, no balancing        393.5 ps    188.7 ps    -8.0 ps      4,075
trunk3     repeaters toward the farthest tap, balanced          531.7 ps    99.5 ps     -18.7 ps     4,463
trunk4     repeaters at group centres within 1.5 spans          404.5 ps    82.8 ps     -0.6 ps      4,364
trunk5     as trunk2, balanced to a spread of 55 ps             393.5 ps    83.8 ps     -0.7 ps      4,230
trunk6     as trunk5, balanced to a spread of 45 ps             393.5 ps    73.7 ps     -19.4 ps     4,245
=========  ===================================================  ==========  ==========  ===========  =============

At global route, ``trunk5`` gave 398.9 ps of insertion delay and 84.9 ps of
skew, against 484.6 ps and 71.8 ps for ``final09``, with setup WNS -10.7 ps
and hold WNS +22.5 ps (slow) and +9.7 ps (fast), and no overflow::

    clock-report: slow corner: insertion delay 398.9 ps (limit 350.0), skew 84.9 ps (limit 80.0): MISS
    clock-report: slow corner: flops 314.0 to 394.0 ps, macros 332.8 to 398.9 ps

The trunk takes 86 ps off the insertion delay and still misses the limit by
about 45 ps. In ``trunk4`` the far banks' path shows why. The root buffer's
output switches at 48 ps, and four trunk stages of 80 um or less bring the
clock to the far banks' gate tap at 245 ps. Each stage costs 40 to 65 ps,
about 0.5 ps per um of M5 wire with its BUFx16f at the slow corner. The gate
adds about 43 ps, and the two levels below it another 86 to 116 ps. The SRAM
clock pins, hung on the gate's leaves, are the last sinks at 393.5 ps.

``trunk3`` shows that repeaters that chase the farthest tap detour on the way
to the far banks. ``trunk6`` shows that the 55 ps spread of ``trunk5`` left
the skew above its limit after global route, since one padding buffer adds
about 19 ps. The flow keeps the trunk of ``trunk6``.
