===============
STAYLA-DSL runs
===============

1 Run table
===========

Each run that decided something has a record in this folder. The table lists
them with the stage each reached and its main figures. Slack is at SS, setup
with ideal clocks at placement and propagated clocks after the tree.

=====  ========  ============  =========  ==========  ========  ===========  =====  =========
Run    Commit    Stage         WNS (ps)   TNS (ps)    Hold      Overflow     DRC    Area um2
=====  ========  ============  =========  ==========  ========  ===========  =====  =========
r01    4859d89   synthesis     +2 (est.)  0           n/a       n/a          n/a    43,305
r02    4859d89   global route  -264.8     -30,861     +1.9      102,611      n/a    47,353
r03    037188c   global route  0.0        0.0         met       69           n/a    47,969
r04    23e8d77   final report  0.0        0.0         met       118          0      49,961
r05    405ede1   sign-off      +16.8      0.0         +4.6      72           0      48,106
r06    23704ee   placement     -30.3      -232.4      -3.3      n/a          n/a    n/a
r07    91d9a2c   sign-off      +14.7      0.0         +2.2      59           0      47,798
r08    15c55ca   sign-off      +15.4      0.0         +5.9      61           0      48,200
r09    3294754   final report  0.0        0.0         +1.7      61           0      48,200
r10    7c13ebc   sign-off      +26.0      0.0         +4.7      21           0      48,289
r11    c59a994   release       +26.0      0.0         +4.7      21           0      48,289
r12    6c0a11f   global route  +17.2      0.0         +12.0     21           n/a    n/a
r13    7baa7ad   final report  n/a        n/a         n/a       n/a          n/a    n/a
r14    9be6d8c   sign-off      +26.0      0.0         +4.7      21           0      48,289
r15    31f4560   release       +26.0      0.0         +4.7      21           0      48,289
r16    2acc9ad   final report  +19.5      0.0         +7.2      10           n/a    48,186
r17    fd39d94   sign-off      +19.5      0.0         +7.2      10           0      48,298
r18    b6e1348   release       +19.5      0.0         +7.2      10           0      48,298
r19    4b8c456   metal change  +19.5      0.0         +7.2      n/a          0      48,298
r20    26b92d2   sign-off      +19.5      0.0         +7.2      n/a          0      48,298
r21    c41c24e   release       +19.5      0.0         +7.2      n/a          0      48,298
r22    807b38b   sign-off      +1.8       0.0         +8.5      11           0      48,408
r23    886246e   sign-off      +1.8       0.0         +8.5      11           0      48,408
r24    26cf803   final report  +11.5      0.0         +7.5      17           0      48,367
r25    a0f5123   sign-off      +11.5      0.0         +7.5      17           0      48,367
=====  ========  ============  =========  ==========  ========  ===========  =====  =========

r02 and r03 give the placed WNS in their records (-264.8 and -76.1 ps);
the table gives the last stage reached. r04's placed WNS was -49.3 ps.
r06 is the clone record: the RTL with and without its register copies,
placed at the frozen outline; the table gives the committed RTL, and the
record gives both. r09 repeats that comparison on the routed layout, with
a third variant that keeps only the weight copies. Its row gives the
committed RTL (the r08 layout) from the flow's final report, and the record
gives all three.

r10 is the closure run at the frozen outline: the RTL without register
copies, the read-data keep-outs and the placer's routability target. Its
records give the global route attempts, the flow against sign-off and the
hold margin (``r10_closure.rst``), the clean-checkout sign-off
(``r10_signoff.rst``) and the scan capture test (``r10_scan.rst``). Its
overflow is that of the first global route, 14 after the repairs of that
step.

r11 is the release sign-off of the same layout from a clean checkout of the
release commit, with the record check against r10's figures
(``r11_release.rst``).

r12 judges four clock structures against the tree of release 1.0 after the
tree and at global route, and routes the fourth (``r12_clock_tree.rst``).
Its row gives the kept tree at global route, where setup and hold are the
slack that the repair of that step leaves. The attempts' figures are in the
record.

r13 builds the final GDS and the routed SPEF twice from one routed database
and shows them equal byte for byte once their date fields carry the commit
time (``r13_repeatable_views.rst``).

r14 is the record sign-off of release 1.1 from a clean checkout
(``r14_signoff.rst``). Its layout and every sign-off figure equal run r10's.

r15 is the release sign-off of release 1.1 from a clean checkout of the
release commit, with the record check against r14's figures
(``r15_release.rst``).

r16 is the base layout of release 1.2 with 1,560 spare cells in 60 groups,
the ID revision field of one tie cell a bit and the kept bank overflow nets,
after nine builds (``r16_spares.rst``). Its figures come from the flow's
routed timing and the project's scripts; no sign-off was run on it.

r17 is the record sign-off of release 1.2 from a clean checkout
(``r17_signoff.rst``). Its layout is that of run r16, build i. Its area is
the design area of the flow's final report, 48,298 um^2. The r16 row gives
48,186 um^2 for the same layout, and the difference was not traced. The
lock check of r17 had nothing to compare, because the clone lay where no
lock exists.

r18 is the release sign-off of release 1.2 from a clean checkout of the
release commit beside the lock (``r18_release.rst``). Its record check found
every figure equal to run r17's, and its lock check passed.

r19 is the first try of release 1.2.1 in the metal layers alone, on the
routed base of run r17, kept on the branch ``release-1.2.1``
(``r19_saturation_eco.rst``). The commit is that of its change script. The
global route was incremental, so there is no overflow figure, and the
change was judged by sign-off's groups one set at a time, not by a whole
run.

r20 is the record sign-off of release 1.2.1 from a clean checkout of the
branch ``release-1.2.1`` beside the lock (``r20_eco_signoff.rst``). It
rebuilt the base of release 1.2 with its release GDS sum and the change of
run r19 byte for byte, and wrote ``eco/saturation/signoff.csv``. Its own
lock check is N/A, because it runs in the patched copy, and the lock check
from the root of the clone passed.

r21 is the release sign-off of release 1.2.1 from a clean checkout of the
release commit beside the lock (``r21_eco_release.rst``). Its record check
found every figure equal to run r20's, and its build gave run r20's sums.

r22 is the record sign-off of release 1.3 from a clean checkout beside the
lock (``r22_signoff.rst``). It failed gatesim on a testbench fault and
passed every other check; with the testbench fixed, gatesim alone passed. Its layout is new, from the RTL of release 1.2.1
with the register port and reset synchronizers of release 1.3, and it wrote
``runs/signoff.csv``. Its overflow is that of the first global route, 6
after the repairs. Its area is the design area of the flow's final report.

r23 is the record sign-off of release 1.3 after the testbench fix, from a
clean checkout of commit 886246e beside the lock (``r23_signoff.rst``). It
gave SIGNOFF PASS. Its build gave run r22's layout (the routed database and
final netlist equal byte for byte), every sign-off figure equal to run
r22's, and a ``runs/signoff.csv`` equal to the committed one.

r24 is the layout of release 1.3.1, from the RTL with the register port
mended after an abandoned access, in three builds (``r24_layout.rst``). The
first missed setup at SS by 4.3 ps on the ``bev_tready`` input, and the
third, with a 12 ps setup margin in the repair after global route, is the
release layout. Its row gives the third build from the flow's routed timing
at SS and FF. Its overflow is that of the first global route, 14 after the
repairs, and its DRC count is the router's.

r25 is the record sign-off of release 1.3.1 from a clean checkout of
commit a0f5123 beside the lock (``r25_signoff.rst``). It gave SIGNOFF PASS
with 29 checks passed. Its build gave run r24's layout (build c; the routed
database and final netlist equal byte for byte), and it wrote
``runs/signoff.csv``.
