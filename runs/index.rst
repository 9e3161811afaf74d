Runs
====

Each row is one run of the flow on the full four-column block. Slack is
setup slack at the slow corner, with ideal clocks up to placement. Area is
the synthesized standard-cell area. A record of each run that decided
something stands beside this page.

==========  ========  ==================  =========  ===========  ======  =========  =====  ===========  ==============================
Run         Commit    Stage reached       WNS (ps)   TNS (ps)     Hold    Overflow   DRC    Area (um2)   Record
==========  ========  ==================  =========  ===========  ======  =========  =====  ===========  ==============================
trial3      f6f78eb   synthesis           not run    not run      n/a     n/a        n/a    8,003.6      ``trial_synthesis.rst``
trial5      f6f78eb   synthesis           not run    not run      n/a     n/a        n/a    9,709.8      ``trial_synthesis.rst``
base        f6f78eb   placement           -170.1     -13,441      n/a     none       n/a    8,869.3      ``place_base.rst``
run02       f6f78eb+  placement, stopped  -143.0     -31,390      n/a     n/a        n/a    8,418.0      ``place_run02.rst``
run05       f6f78eb+  placement, stopped  not run    not run      n/a     n/a        n/a    8,418.0      ``place_run06.rst``
run03       f6f78eb+  placement           -6.5       -37.9        n/a     n/a        n/a    9,291        ``place_run03.rst``
run06       f6f78eb+  placement           -20.9      -253.1       n/a     n/a        n/a    8,422.9      ``place_run06.rst``
run07       ab61db8   placement           -2.2       -7.1         n/a     n/a        n/a    8,682.0      ``place_run07.rst``
run08       ab61db8+  global placement    failed     failed       n/a     n/a        n/a    11,470       ``place_run03.rst``
final07     d4450ed-  global route        -16.0      -68.4        +9.9    none       n/a    8,682.0      ``cts_final07.rst``
final07     d4450ed-  GDS, sign-off       -38.4      -865.8       -34.6   none       226    8,682.0      ``signoff_final07.rst``
final09     7f21f03   global route        -16.2      -26.3        +9.7    none       n/a    8,696.7      ``final09.rst``
final09     7f21f03   GDS, sign-off       +15.5      0            +3.1    none       0      8,696.7      ``final09.rst``
trunk5      92cc75a-  global route        -10.7      -93.7        +9.7    none       n/a    8,696.7      ``clock_trunk.rst``
trunk6      92cc75a   clock tree          -19.4      -89.1        +9.4    n/a        n/a    8,696.7      ``clock_trunk.rst``
release     92cc75a   global route        -3.4       -26.3        +2.0    none       n/a    8,696.7      ``release.rst``
release     92cc75a   GDS, ECO, sign-off  +11.1      0            -5.9    none       0      8,696.7      ``release.rst``
release     8317f00   second ECO round    +11.1      0            +10.0   none       0      8,696.7      ``release.rst``
release     46958bd   SLVT clock ECO      +15.5      0            +10.5   none       0      8,696.7      ``clock_slvt.rst``
release     99e51e0   GDS, two ECOs,      +15.7      0            +9.9    none       0      8,696.7      ``signoff_release.rst``
                      sign-off
guides60    8e249bc   region sizing       failed     failed       n/a     n/a        n/a    11,142.6     ``unit_floorplan.rst``
guides70    8e249bc+  global placement    failed     failed       n/a     n/a        n/a    11,142.6     ``unit_floorplan.rst``
ctsa        1a36a1f   clock tree          -0.5       -0.8         +7.7    n/a        n/a    8,696.7      ``clock_release2.rst``
ctsb        1a36a1f+  clock tree          -0.1       -0.1         +9.4    n/a        n/a    8,696.7      ``clock_release2.rst``
release2    055f28a   placement           -1.6       -3.9         n/a     n/a        n/a    8,666.5      ``clock_release2.rst``
release2    055f28a   clock tree          +0.1       0            +8.9    n/a        n/a    8,666.5      ``clock_release2.rst``
ctsc        055f28a+  clock tree          -13.3      -14.4        +8.8    n/a        n/a    8,666.5      ``clock_release2.rst``
ctsd        055f28a+  clock tree          -0.8       -1.0         +9.3    n/a        n/a    8,666.5      ``clock_release2.rst``
ctse        055f28a+  clock tree          +0.1       0            +4.1    n/a        n/a    8,666.5      ``clock_release2.rst``
ctsf        055f28a+  clock tree          -1.7       -3.1         +4.9    n/a        n/a    8,666.5      ``clock_release2.rst``
ctsg        055f28a+  clock tree          -1.7       -3.1         +9.4    n/a        n/a    8,666.5      ``clock_release2.rst``
release2    055f28a   global route        -1.4       -2.6         +5.2    none       n/a    8,666.5      ``signoff_release2.rst``
release2    055f28a   GDS, one ECO,       +15.2      0            +8.3    none       0      8,666.5      ``signoff_release2.rst``
                      sign-off
plda        7381b7f+  clock tree          -0.6       -1.2         +9.3    n/a        n/a    8,666.5      ``fill_release3.rst``
pldb        7381b7f+  placement, stopped  not run    not run      n/a     n/a        n/a    8,666.5      ``fill_release3.rst``
release3    a59abac   placement, stopped  not run    not run      n/a     n/a        n/a    8,666.5      ``fill_release3.rst``
release3    a655b51   placement           -2.1       -8.9         n/a     n/a        n/a    8,666.5      ``fill_release3.rst``
release3    a655b51   clock tree          +0.4       0            +8.8    n/a        n/a    8,666.5      ``fill_release3.rst``
release3    a655b51   global route        -1.9       -6.0         +9.8    none       n/a    8,666.5      ``signoff_release3.rst``
release3    a655b51   GDS, one ECO,       +3.3       0            +2.9    none       0      8,666.5      ``signoff_release3.rst``
                      sign-off
release4    047d27d   global route,       not run    not run      n/a     n/a        n/a    8,666.5      ``signoff_release5.rst``
                      stopped
release5    4e11c64   placement           -1.2       -3.0         n/a     n/a        n/a    8,666.5      ``signoff_release5.rst``
release5    4e11c64   clock tree          -11.2      -50.0        +8.9    n/a        n/a    8,666.5      ``signoff_release5.rst``
release5    4e11c64   global route        -7.2       -31.5        +10.0   none       n/a    8,666.5      ``signoff_release5.rst``
release5    4e11c64   GDS, one ECO,       +1.0       0            +8.7    none       0      8,666.5      ``signoff_release5.rst``
                      sign-off
release5\_  2d40cb1   ECO rounds on       -4.9       -5.5         +10.3   none       n/a    8,666.5      ``eco_rounds.rst``
rounds                ``release5``
release6    6de4252   GDS, two ECO        +16.6      0            +11.0   none       0      8,666.5      ``signoff_release6.rst``
                      rounds, sign-off
release7    52cdb93   GDS, two ECO        +16.6      0            +11.0   none       0      8,666.5      ``signoff_release7.rst``
                      rounds, sign-off
release8    34b86bd   GDS, two ECO        +16.6      0            +11.0   none       0      8,666.5      ``power_breakdown.rst``
                      rounds, sign-off
power1      b5a5a18-  clock tree          -1.8       -3.1         -2.9    n/a        n/a    8,711.0      ``power_breakdown.rst``
power2      b5a5a18-  clock tree          -0.5       -0.5         -15.5   n/a        n/a    8,711.0      ``power_breakdown.rst``
power3      b5a5a18-  clock tree          +0.7       0            +9.3    n/a        n/a    8,711.0      ``power_breakdown.rst``
power4      b5a5a18-  clock tree          -0.5       -0.5         -15.5   n/a        n/a    8,711.0      ``power_breakdown.rst``
release9    b5a5a18   clock tree          +0.7       0            +9.3    n/a        n/a    8,711.0      ``signoff_release9.rst``
release9    b5a5a18   global route        -0.9       -2.9         +10.1   none       n/a    8,711.0      ``signoff_release9.rst``
release9    b5a5a18   GDS, two ECO        +26.1      0            +11.0   none       0      8,711.0      ``signoff_release9.rst``
sg0         b5a5a18+  placement           -5.8       -130.5       n/a     n/a        n/a    8,708.0      ``speed_grade.rst``
sg0         b5a5a18+  clock tree          -38.7      -2,285.5     +9.2    n/a        n/a    8,708.0      ``speed_grade.rst``
sg1         be9c82f-  placement           -5.8       -81.5        n/a     n/a        n/a    8,664.5      ``speed_grade.rst``
sg3         be9c82f-  clock tree          -4.2       -5.8         +9.6    n/a        n/a    8,660.1      ``speed_grade.rst``
sg4         be9c82f-  clock tree          -1.0       -4.8         +9.7    n/a        n/a    8,736.4      ``speed_grade.rst``
sg5         be9c82f   clock tree          -0.1       -0.1         +9.7    n/a        n/a    8,780.7      ``speed_grade.rst``
release10   4eb304e   global route        -1.0       -1.0         +9.9    none       n/a    8,780.7      ``signoff_release10.rst``
release10   4eb304e   GDS, two ECO        +9.8       0            +9.3    none       0      8,780.7      ``signoff_release10.rst``
release10f  4eb304e   global route        -4.3       -24.6        +9.3    none       n/a    8,780.7      ``signoff_release10.rst``
release10f  4eb304e   ECO round 2,        -1.1       -2.2         +10.3   none       n/a    8,780.7      ``signoff_release10.rst``
                      stopped
release10f  cc02855   GDS, two ECO        +8.7       0            +10.3   none       0      8,780.7      ``signoff_release10.rst``
                      rounds, sign-off
release11   7a12a5a   global route        -1.0       -1.0         +9.9    none       n/a    8,780.7      ``signoff_release11.rst``
release11   7a12a5a   GDS, two ECO        +26.6      0            +9.3    none       0      8,780.7      ``signoff_release11.rst``
                      rounds, sign-off
release11f  7a12a5a   global route        -4.3       -24.6        +9.3    none       n/a    8,780.7      ``signoff_release11.rst``
release11f  7a12a5a   GDS, two ECO        +10.7      0            +10.3   none       0      8,780.7      ``signoff_release11.rst``
sp1         9a3c0d1   clock tree          +0.1       0            +8.8    n/a        n/a    8,974.1      ``spare_base.rst``
sp1f        9a3c0d1   clock tree          -23.7      -279.9       -45.9   n/a        n/a    8,974.1      ``spare_base.rst``
b13         918f900   placement           +2.2       0            n/a     n/a        n/a    8,770.9      ``spare_base.rst``
b13f        918f900   placement           -2.2       -4.0         n/a     n/a        n/a    8,770.9      ``spare_base.rst``
b14         6c83118   global route        -4.5       -5.0         +10.0   none       n/a    8,770.9      ``signoff_release13.rst``
b14         6c83118   GDS, two ECO        +25.0      0            +6.8    none       0      8,770.9      ``signoff_release13.rst``
b14m        33d5f2e   metal change        -896.6     -10,400      n/a     none       n/a    8,770.9      ``signoff_release13.rst``
b14f        6c83118   global route        -43.5      -965.5       +9.3    none       n/a    8,770.9      ``signoff_release13.rst``
b14f        6c83118   ECO round 1         +11.4      0            +10.1   none       n/a    8,770.9      ``signoff_release13.rst``
b15         d7c876f   clock tree          -0.9       -1.1         +9.7    n/a        n/a    8,770.9      ``signoff_release13.rst``
b15         d7c876f   global route        -4.5       -4.5         +8.1    none       n/a    8,770.9      ``signoff_release13.rst``
b15         d7c876f   GDS, three ECO      +18.8      0            +11.0   none       0      8,770.9      ``signoff_release13.rst``
                      rounds, sign-off
b15m        637c388   metal change        -294.0     -2,301       +5.8    none       0      8,770.9      ``signoff_release13.rst``
b15f        d7c876f   clock tree          -6.3       -8.7         +8.6    n/a        n/a    8,770.9      ``signoff_release13.rst``
b15f        d7c876f   global route        -17.1      -264.8       +10.0   none       n/a    8,770.9      ``signoff_release13.rst``
b15f        d7c876f   ECO round 1,        +3.3       0            +2.8    none       n/a    8,770.9      ``signoff_release13.rst``
                      round 2 stopped
b15f        f32647e   ECO round 3,        +25.0      0            +2.8    none       0      8,770.9      ``signoff_release13.rst``
                      sign-off
b16         217537d   global route        -1.0       -1.5         +10.0   none       n/a    8,770.9      ``signoff_release14.rst``
b16         217537d   GDS, three ECO      +25.9      0            +9.5    none       0      8,770.9      ``signoff_release14.rst``
b16f        217537d   global route        -31.3      -231.4       +9.8    none       n/a    8,770.9      ``signoff_release14.rst``
b16f        217537d   GDS, ECO round 1    +14.7      0            +5.6    none       0      8,770.9      ``signoff_release14.rst``
b17         e387f79   ECO of b16, three   +25.9      0            +9.5    none       0      8,770.9      ``signoff_release14.rst``
                      rounds, sign-off
b18         332e160   ECO of b16, SRAM    +18.9      0            +9.0    none       0      8,770.9      ``signoff_release14.rst``
                      clock buffers,
                      sign-off
b18f        332e160   ECO of b16f, SRAM   +9.8       0            +10.9   none       0      8,770.9      ``signoff_release14.rst``
                      clock buffers,
                      sign-off
b19         a097ec5   make signoff,       +17.9      0            +10.2   none       0      8,770.9      ``signoff_release14.rst``
                      sign-off
b19f        a097ec5   ECO round 1 input,  +1.5       0            -2.4    none       n/a    8,770.9      ``signoff_release14.rst``
                      then stopped
==========  ========  ==================  =========  ===========  ======  =========  =====  ===========  ==============================

A commit followed by + ran with settings that were being tried on top of
that commit, and one followed by - ran before a later change of that
commit, as its record says. Run ``release6`` was built by commit
``2d40cb1`` up to the final report and finished by ``6de4252``, which
changes the ECO alone. Runs ``sg0`` to ``sg4`` are the 1,105.92 MHz
grade's, except ``sg3``, which is the 983.04 MHz grade's flow on the same
RTL. ``sg0`` ran release 1.1's RTL and flow with that grade's
constraints. ``sg1`` had the bank select change alone, and ``sg3`` and
``sg4`` the bank select and the rotation split but not the rounding decode
of ``be9c82f``. ``release10f`` is the 1,105.92 MHz grade of run
``release10`` (variant ``release10_1106``), whose last row is the ECO of
``cc02855`` on its routed database. ``release11f`` is the 1,105.92 MHz
grade of run ``release11`` (variant ``release11_1106``). ``sp1f`` and
``b13f`` are the 1,105.92 MHz grades of ``sp1`` and ``b13``. The tree stage
of ``b13`` crashed in both grades. ``b14f`` is the 1,105.92 MHz grade of
``b14``, and ``b14m`` is the metal change on ``b14``'s database, whose
figures are the sign-off's. ``b15m`` is the second attempt of the metal
change, on ``b15``'s database, with the sign-off's figures. ``b15f`` is
the 1,105.92 MHz grade of ``b15``, whose ECO stage ran again at commit
``f32647e``. Their slack comes from the flow's own constraints, which
leave ``scan_en`` free. ``b17`` is the ECO of ``b16``'s routed database at
``e387f79``, in ``b16``'s build, with the sign-off's figures. ``b18`` and
``b18f`` are the ECO of ``b16``'s and ``b16f``'s routed databases, its
rounds at ``a495b12`` and its last stage at ``332e160``, with the
sign-off's figures. ``b19`` and ``b19f`` are one ``make signoff`` each of
a fresh clone of ``a097ec5``. ``b19`` gives the sign-off's figures.
``b19f`` was stopped in round 1 of its ECO, and its row gives the ECO's
own report of that round's input once the SRAM clock buffers are in. Runs ``power1`` to ``power4`` ran the RTL of
``b5a5a18`` with the earlier tree buffers and with the candidates of its
tree change. Hold is the worst hold slack over the slow and
fast corners. The DRC count of final07 is the sign-off deck's over its
sampled windows, with the rules that stock blocks break left out. The run06
slack is after resizing, before
setup repair; run02 shows the repair's last reported figures. Overflow is
from a global route estimate where one was run.
