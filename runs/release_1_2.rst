=====================================================================
Runs grt-1 to pass-16: spare cells, hold trim and a repeatable base
=====================================================================

1. What was run
===============

Release 1.2 adds spare cells, trims the hold cells that repair placed
in whole HB4xp67 steps, and makes two builds of one commit give the
same database. Each change was judged at global route first, then on
routed databases of trials before the release runs.

* grt-1: the flow with spares (their flop clocks still open) and no hold
  margin on input ports at the tree stage, to global route, 7 threads.
* grt-2: the same with the spare flops' clock pins tied, to global route.
* early-1 to early-4: sign-off's early run on grt-1's and grt-2's placed
  databases (section 2).
* eco-5: grt-1's database routed and taken through the split, repair and
  hold trim sessions of commit 241a102, then ``make signoff`` on it
  (section 3).
* touch-1: the hold touch-up of commit 28a5888 on eco-5's trimmed
  database, stopped during its detailed route once its repair was seen.
* split-2: the split session of commit 58dba15 on eco-5's routed
  database, with the clock report on its extraction.
* bal-1 and bal-2: an own session that delays early clock branches, on
  split-2's and on pass-13's split database (section 4).
* trim-1 to trim-3: the hold trim session on pass-12's repaired database,
  each in a session of its own while the trim's estimates were set.
* pass-13 and pass-14: ``make signoff`` from two clean clones of commit
  58dba15, side by side, each with empty build and home folders, as one
  command on the pinned 7 threads (section 5).
* pass-15 and pass-16: the same from two clean clones of commit dfc1328,
  which adds the balance stage of bal-1 and bal-2 (section 6). pass-15 is
  release 1.2.
* eqv-1: after the release, the five ECO sessions of the branch
  ``eco-common`` (one shared closing procedure file) rerun on pass-15's
  inputs (section 8).

2. Spare cells
==============

27 groups of 14 RVT cells (378 cells, 48.03 um2) are placed after
resizing, 18 on a 6 by 3 grid, two beside the register block, two beside
the degrade controller, and five where rows fell out of reach of the
grid because of the memories. The spare check finds every row point
within 28.2 um of a group (``spare_g10``), and the final database holds
the same 378 spares as the placed one. Legalising the groups moved other
cells by 0.3 um on average and 10.7 um at most. The spare map is
``spare_map_pass13.txt``.

The first placement left the spare flops' clock pins open, because the
script tied only pins of signal type. Sign-off's early run then reported
54 register clock pins without a clock and 54 registers clocked in no
mode (early-1). A case analysis on those pins cleared the first item
only (early-2). With the pins tied to the group's tie-low net, the early
run passed with no entry and no case analysis (early-3, early-4), so
neither was kept.

3. Hold trim
============

3.1 Tree stage
--------------

With input ports given no margin at the tree stage, the tree stage
placed 3,141 hold cells against 3,472 in pass-12, with the same tree.
Global route had no overflow, and setup after its repair was +0.077 ps
in grt-1 and +1.562 ps in grt-2, against +1.736 ps in pass-12.

3.2 Trim and touch-up
---------------------

In eco-5 the routed repair added 455 cells, 3,595 in all. The trim then
removed 1,017, sized 1,373 down to HB1xp67, 283 to HB2xp67 and 451 to
HB3xp67, and kept 471, and routed 5,051 nets again in 28 minutes with
no violation. The input ports over-repaired at all three corners fell
from 784 of 1,034 (release 1.1, ``hold_classes_pass10.txt``) to 20 of
1,013 (``hold_classes_eco5.txt``).

The trim times each trial on placement estimates of the cell's two
nets. On one flit input the routed result fell short of the estimate
by 9.7 ps: sw_tx_flit[18] to u_tx_ingress.entry[1][18] read 8.7 ps in
the trim and -1.03 ps at FF once extracted. Sign-off's slack check
failed on it alone, by 0.6 ps in func and 0.85 ps in shift::

   fail hold/func/FF: -0.000604 ns (at least 0), sw_tx_flit[18] to u_tx_ingress.entry[1][18]$_DFFE_PP_/D;
        1 of 17442 endpoints miss

The touch-up repairs hold once more on the extracted trim, with a margin
of 2 ps and HB1xp67 as its only buffer. On eco-5 it found 6 endpoints
under 2 ps and added 6 cells (touch-1).

The trim's estimates were set on pass-12's database: with the extracted
wires of the old route, FF hold came out at -0.51 ps after routing
(trim-1); with whole placement estimates at -2.10 ps over 5 endpoints
(trim-2); with 60% of the platform's wire values and a guard of 1 ps at
+5.03 ps (trim-3, 2,439 hold cells, 236 ports over 20 ps on their worst
path).

4. Clock skew
=============

The spares moved the placement, and with it the tree's clustering,
although the tree stage reported the same spread as pass-12. On eco-5's
routed tree the own clock report failed the skew target at SS::

   clk      all         8069    292.9    336.6    379.9     87.1
   latest clk sink: 379.9 ps at u_tx_ingress.entry[1][404]$_DFFE_PP_/CLK
   FAIL clk skew 87.1 ps over 62.5 ps

The latest branch hung below an ICGx1 whose output net the split
session had split: the copy of the branch's BUFx12 was fed from the
gate's output, the gate's slew rose to 112 ps and its branch arrived
25 ps later. The split session now takes no net whose copy would hang on
a clock gate. split-2 gave 77.5 ps at SS and 58.0 ps at FF. Its latest
sinks are a whole subtree of the free tree (leaves at 363 to 371 ps),
and its earliest a gated branch of the transmit framer (35 leaves at 306
to 309 ps) and four memory leaves (294 to 303 ps).

bal-1 tried a third fix on split-2's database: an own session
(``flow/eco_balance.tcl``) that times the split and extracted tree at
SS, finds each clock net whose subtree ends more than the target less
5 ps before the latest sink, and puts a BUFx4 in front of the highest
such net. It chose 20 nets, among them the clk leaf above the framer's
gated branch and the four memory leaves, routed them with no violation,
and the clock report passed::

   clk      all         8069    312.1    336.8    371.4     59.3
   earliest clk sink: 312.1 ps at u_tx_framer.wr_data[82]$_SDFFCE_PP0P_/CLK
   clock_report: PASS

bal-2 ran the same session on pass-13's split and extracted database.
It chose 6 nets, the four memory leaves and the two nets of one balance
buffer, routed them with no violation, and the clock report read 51.3 ps
at SS and 39.0 ps at FF, against 68.4 ps and 50.3 ps before. Hold after
the later repair was not measured on either trial.

The session is a stage of the flow from commit 587be50, between the
split and the repair. It came after pass-13 and pass-14 had started;
pass-15 and pass-16 hold it (section 6). There it chose the same 6 nets
as in bal-2, the clock report read 51.3 ps at SS on the balanced and
extracted database, and 51.6 ps at SS and 39.4 ps at FF on the final one.

.. table:: Clock skew at SS and FF (ps), own clock report

   ========  ====================================  ======  ======
   Run       Change                                SS      FF
   ========  ====================================  ======  ======
   pass-12   release 1.1                           58.6    39.2
   eco-5     spares, release 1.1's split           87.1    59.7
   split-2   no split copy on a clock gate         77.5    58.0
   bal-1     early branches delayed                59.3    51.9
   pass-13   split database, as released           68.4    50.3
   bal-2     pass-13's, early branches delayed     51.3    39.0
   pass-15   release 1.2, final database           51.6    39.4
   ========  ====================================  ======  ======

5. Release runs
===============

pass-13 and pass-14 ran side by side from two clean clones of commit
58dba15. Their global-route, routed and split databases are identical
byte for byte, where pass-11's and pass-12's had differed from the split
session on. That session destroyed the wires of the nets it reroutes in
the order of their object handles, which carry addresses that change
from session to session; it now takes them by name. On pass-13's split
database the clock report read 68.4 ps at SS and 50.3 ps at FF, so the
skew target at SS is missed in both runs.

Both runs gave SIGNOFF PASS with 27 checks, in modes func and shift at
SS, TT and FF, with the same figures, all but the RTL simulation's time.
Their final databases are identical, and the checksum of the canonical
dump is the same in both (``runs/pass-13.sha256``)::

   b7c5a7bf8332c032597353bfbadd5a0649c08dfcb2f402a2fc2a7c2a4039faf5  6_final_dump.txt

The GDS files differ in their header only (byte 22, the write date).
The Vt check passed, and of the own checks the scan shift (16 chains of
8,144 flops, 54 spare flops set aside), the reset simulation and the
spare check passed. The clock report failed on skew at SS::

   clk      all         8069    294.6    336.3    363.5     68.9
   FAIL clk skew 68.9 ps over 62.5 ps

so ``make signoff`` ended with the own step failed in both runs, its
other four steps (flow, sign-off, Vt check and views check) passed.

.. table:: Release 1.1 against pass-13 (pass-14 equal)

   ====================================  ==============  ==============
   Figure                                pass-12         pass-13
   ====================================  ==============  ==============
   Setup at SS, func (ns)                +0.032          +0.021
   Hold, worst of modes and corners (ns) +0.005          +0.001
   Port registers from the mean (ps)     23.8            27.8
   Clock pin slew at TT (ps)             49.1            33.4
   Clock skew SS / FF, own report (ps)   58.6 / 39.2     68.9 / 50.9
   Hold-repair cells                     3,510           2,393
   Input ports over 20 ps, all corners   784 of 1,034    173 of 1,010
   Spare cells                           none            378 (48.0 um2)
   Utilization, own report               58.81%          58.97% with taps
   Cell area (um2), placed cells         8,372 / 59,657  8,248 / 58,962
   Power (mW), IR drop                   99.2, 1.92%     99.1, 1.92%
   Wire length (um)                      472,805         474,045
   Run time (s)                          9,078           12,987
   ====================================  ==============  ==============

The hold cells of pass-13 are 1,000 HB1xp67, 339 HB2xp67, 398 HB3xp67,
655 HB4xp67 and one BUFx2 (``hold_classes_pass13.txt``). The trim
removed 1,031 of 3,423 and sized 1,736 down. 173 input ports still keep
more than 20 ps of hold slack at all three corners, each with one cell
of its own. The trim kept those cells where a smaller one would have
taken a path through the cell or its driver under the margin and the
guard, or broken setup or a limit; which test held each cell was not
traced. The touch-up found one endpoint under 2 ps and added one hold
cell, and 28 more cells for a slew miss and setup paths. The runs were
slower than pass-12 because trials shared the cores for their first
hour.

6. Release 1.2: pass-15 and pass-16
===================================

pass-15 and pass-16 ran ``make signoff`` side by side from two clean
clones of commit dfc1328, each with empty build and home folders, as one
command on the pinned 7 threads, in 11,227 s and 11,253 s. Both ended
with all five steps passed (flow, sign-off, Vt check, own checks and
views check), and sign-off gave SIGNOFF PASS with 27 checks in modes
func and shift at SS, TT and FF. Their figures are the same, all but the
RTL simulation's time. pass-15 is release 1.2.

Their placed and tree databases are byte for byte those of pass-13. From
global route on, the database files of pass-13, pass-15 and pass-16
differ in a few hundred bytes at the same size, although pass-13's and
pass-14's had been identical; the global-route logs are the same but for
the flow's file hash. Their canonical dumps are equal at global route
(``2ca737cb...`` in all three), at the routed and filled database
(``ee3040ec...`` in all three) and at the final one, and the DEF and the
route guides written from pass-15's and pass-16's global-route databases
are identical. Which part of the database file differs was not traced.
The final checksum is the same in both runs (``runs/pass-15.sha256``)::

   04768b700cefe3b9c8acf861829942d6f2420d956afabd3fcea9f2725157f778  6_final_dump.txt

The two GDS files differ in 326 bytes; KLayout's layout comparison
(``LayoutDiff``) found their 164 cells and every shape in them
identical, so the bytes are the write dates of the header and of each
cell.

The balance stage chose the six nets of bal-2 (the four memory leaves
and the two nets of one balance buffer). The repair after it left 3,423
hold cells. The trim removed 915, sized 997 down to HB1xp67, 410 to
HB2xp67 and 432 to HB3xp67, and kept 669, and the touch-up found no hold
or setup miss and added no cell.

.. table:: Release 1.1, pass-13 and release 1.2

   ====================================  ==============  ==============  ==============
   Figure                                pass-12 (1.1)   pass-13         pass-15 (1.2)
   ====================================  ==============  ==============  ==============
   Setup at SS, func (ns)                +0.032          +0.021          +0.044
   Hold, worst of modes and corners (ns) +0.005          +0.001          +0.0002
   Port registers from the mean (ps)     23.8            27.8            27.8
   Clock pin slew at TT (ps)             49.1            33.4            33.5
   Clock skew SS / FF, own report (ps)   58.6 / 39.2     68.9 / 50.9     51.6 / 39.4
   Hold-repair cells                     3,510           2,393           2,508
   Input ports over 20 ps, all corners   784 of 1,034    173 of 1,010    161 of 1,010
   Spare cells                           none            378 (48.0 um2)  378 (48.0 um2)
   Utilization, own report               58.81%          58.97% w. taps  58.99% w. taps
   Cell area (um2), placed cells         8,372 / 59,657  8,248 / 58,962  8,255 / 59,055
   Power (mW), IR drop                   99.2, 1.92%     99.1, 1.92%     99.1, 1.92%
   Wire length (um)                      472,805         474,045         474,214
   Run time (s)                          9,078           12,987          11,227
   ====================================  ==============  ==============  ==============

Hold in pass-15 is +0.021, +0.010 and +0.003 ns in func at SS, TT and
FF, and +0.002, +0.007 and +0.0002 ns in shift; the last, 0.17 ps at FF
in shift, is the smallest margin of the release. Setup is +0.044 ns at
SS (TT +0.234, FF +0.316), shift +4.355 ns at SS.

The own checks passed: the Vt check over 28 netlists and databases (no
SLVT cell; final database RVT 80,256 cells and 7,892.6 um2, LVT 59,829
and 9,051.1 um2 with fill, decap and taps), the scan shift through 16
chains of 8,144 flops with the 54 spare flops set aside, the reset
simulation, the clock report (51.6 ps at SS, 39.4 ps at FF, utilization
58.39% and 58.99% with taps, 2,508 hold-repair cells), and the spare
check (378 spares, the same as placed; worst row point 28.2 um from
``spare_g10``). The spare map equals pass-13's line for line
(``spare_map_pass13.txt``). The views check read every view back.

The hold cells of pass-15 are 997 HB1xp67, 410 HB2xp67, 432 HB3xp67,
668 HB4xp67 and one BUFx2 (``hold_classes_pass15.txt``). Against pass-13
the memory-pin class grew from 607 to 721 cells, since the balance stage
clocks the four memory leaves later: their nets ended at 300 to 302 ps
at SS before it, and the earliest memory clock pin is at 314.0 ps in
the final database. 161 input ports
keep more than 20 ps of hold slack at all three corners, each with one
cell of its own. Section 6 of the class table gives each the trim's
action and estimate: the trim had sized 129 of their cells down and kept
32, refusing every smaller step on its estimates, and their slack now
lies 4.3 to 105.3 ps (median 11.0 ps) above what the trim estimated. The
trim's report does not say which of its tests refused a step. The large
gaps are on 12 flit inputs; on pass-13's database the input net of the
worst of them, ``sw_tx_flit[401]``, was routed to 24.2 fF of wire, where
its pin and its hold cell lie 23 um apart (about 2.4 fF on the trim's
estimate), and the routed path kept 126 ps of hold at FF before the
trim, against the trim's 23.4 ps (a probe with OpenROAD on pass-13's
repaired database).

The same section measures the trim's guard on the 1,558 resized cells
that stand alone on every recorded path through them: 74 came out more
than the 1 ps guard below the trim's estimate, at most 3.2 ps below
(pass-13: 69 of 1,455, 3.1 ps). The guard was fitted to the 99th
percentile of pass-12's removals; on resized cells it covers about 95%.
The touch-up's 2 ps margin and its repair are there for the rest, and
in pass-15 they found nothing to repair.

7. What failed or went unchecked
================================

* The clock skew target at SS was missed by eco-5 (87.1 ps), split-2
  (77.5 ps) and pass-13 and pass-14 (68.9 ps, own clock report failed).
  The third fix, the balance stage, met it in pass-15 and pass-16
  (51.6 ps).
* eco-5 failed sign-off's structure check on the 54 open spare-flop
  clock pins (mended in 58dba15's spare script) and its slack check on
  one hold path (-0.6 ps at FF, answered by the touch-up). Its own spare
  check failed on the same open pins.
* touch-1 was stopped during its detailed route, once its repair had
  been seen, to free the cores for pass-13 and pass-14.
* The input-port target of the specification's hold section is not met:
  161 input ports with a hold cell keep more than 20 ps of hold slack at
  all three corners in pass-15 (173 in pass-13). Each is listed with the
  trim's action and estimate in section 6 of ``hold_classes_pass15.txt``;
  which of the trim's tests refused each smaller step is not recorded.
* The trim's wire factor of 0.6 and its guard of 1 ps were fitted on
  pass-12's database. On pass-13 and pass-15, 69 and 74 resized cells
  came out more than the guard below the estimate (at most 3.2 ps); the
  touch-up stands behind them. The trim judges setup, slew and load only
  on the cell's two nets and its driver's pin, and it estimates nets that
  the router detours far too light (section 6).
* The database files of pass-15 and pass-16 differ in bytes from global
  route on, with equal canonical dumps, DEF and route guides; the part of
  the file that differs was not traced. The release's proof of its base is
  the checksum of the canonical dump, not the file.
* Hold in shift at FF is +0.17 ps in pass-15, the smallest margin of the
  release.
* No spare was taken into use: joining a spare flop to its leaf and its
  chain by metal is left to the first metal-only change.
* The layout picture of eco-5 (``eco-5-layout.png``) is the flow's own
  picture of the trial's final database; it draws no routing and leaves
  the M8 and M9 grid out.
* The ECO stages (repair, split, balance, trim) each carry their own
  copy of the closing sequence (legalise, destroy the touched wires,
  incremental and detailed route, checks, fill) in release 1.2; the
  branch ``eco-common`` shares it and gave pass-15's databases again
  (eqv-1, section 8), but has had no clean ``make signoff``.
  eco_balance.tcl reads the SS libraries and walks the tree with its
  own procedures beside eco_corners.tcl and cts_finish.tcl, and the
  touch-up's restriction to HB1xp67 also binds its slew and setup
  repair. Neither was changed, since each change reruns every ECO stage.

8. After the release: eqv-1
===========================

The branch ``eco-common`` (commit b674d39) moves the closing sequence
that the repair, split, balance and trim sessions each carried
(legalise what changed, destroy the touched wires in a fixed order,
incremental and detailed route, stop on violations, unrouted nets and
antennas, fill, write) into one procedure file, ``flow/eco_common.tcl``.
eqv-1 ran each of the five sessions of that branch (split, balance,
repair, trim and touch-up) from pass-15's own input database and
parasitics, two at a time on 7 threads each, and compared its output
with pass-15's. All five databases came out identical byte for byte
with pass-15's (md5), and the trim's report too, so on these inputs the
branch changes no result::

   session    database            md5, pass-15 and eqv-1
   split      5_4_split.odb       1c69451de6c423b0d2e4ac9aa3e6eacd
   balance    5_4_balance.odb     20c4b7d2328dd918c929db12ca76bf31
   repair     5_4_eco.odb         dc49faff8ae93ac71d16723ecc91b1b6
   trim       5_4_trim.odb        b647a6bbf68acda321b08a432838899b
   touch-up   5_4_touch.odb       265c77ac2603120bd39842a60935a938

Each session took about as long as in pass-15 (21 to 22 minutes, the
touch-up 12). The run does not replace a clean ``make signoff`` of the
branch, which has not been made, so main keeps release 1.2's scripts.
