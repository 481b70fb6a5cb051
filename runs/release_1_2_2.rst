=====================================================================
Runs pass-21 to pass-23: INIT quiet spell and the NAK rule
=====================================================================

1. What was run
===============

Release 1.2.2 repairs two causes in the RTL that release 1.2.1 left:
INIT could still complete on the far end's earlier episode when every
flit of its new episode was damaged or lost, and a width change while a
NAK waited in the framer allowed a second NAK before any accept. Both
change the RTL, so every stage was run again from synthesis.

* pass-21 and pass-22: ``make signoff`` from two clean clones of commit
  aee847a, each with empty build and home folders, as one command on the
  pinned 7 threads, started 13 seconds apart and run side by side.
  pass-22 was stopped in its views stage once its final database had
  given pass-21's checksum.
* pass-23: pass-21's clone brought to commit 2fc242e, whose commits
  after aee847a change the testbench, the far end's model, the protocol
  models and documents only, and ``make signoff`` run again. The stage
  hashes reran no flow stage; sign-off and the checks ran again
  (section 4).

2. RTL, testbench and models
============================

``llr_degrade_ctrl.sv`` counts cycles without an intact received flit in
INIT, and withdraws the far end's readiness once 64 have passed
(specification, section 3.2). ``llr_rx_check.sv`` counts a width change,
like an accept, for the NAK rule only when no NAK is requested, waiting
in the framer or decided in the same cycle for an older malformed flit
(section 6.1). The accept already excluded the first two. The new
``nak_settled`` term also stops an accept in the cycle of a malformed
flit's NAK from counting, which the far end's model already did.

Each cause has a test, added as a phase after the existing sequence of
one of the eleven runs, with the far end's model on the new rules. Each
fails on release 1.2.1's RTL (commit 3144017, with the new testbench and
model copied in) and passes on the repaired RTL.

.. table:: New test phases and release 1.2.1's failures

   ======  ==========================  ==============================================
   Run     Phase                       Release 1.2.1
   ======  ==========================  ==============================================
   resets  second far-end restart      all 14 rounds fail: the unit's first flit of
           with every far-end flit     UP before any intact flit of the new episode
           damaged or lost, flights    could arrive, two init exchanges, 15 to 51
           10, 12, 24 and 40, credits  flits discarded; in three rounds at flight
           at R + 457 to 460           10, payloads dropped as duplicates and
                                       INIT_DISCARDED counting 21 delivered flits
   crc     NAK and a new width, unit   6 of 8 rounds: a second NAK for a bad flit
           on two lanes, far end 8     40 cycles after the first, with no accept
           to 4 lanes, 8 rounds        and the width changed before the NAK left
   crc     malformed repeat and a      both rounds: a NAK for the next bad flit
           data flit in one cycle
   ======  ==========================  ==============================================

In the D2 phase a second NAK is expected, and seen, in the two rounds
whose width change was decided after the framer had taken the first NAK.
The bench's 11 runs now simulate 168,221 cycles (121,641 before), and
coverage is 574 of 574 lines and 224 of 224 branches, with 30 of 30 and
20 of 20 mutants caught.

The message model ``llr_link`` gains a rule by which a reset end's guard
runs out while no intact flit of its new episode has reached the far
end, and the option INIT_QUIET_WITHDRAWS_READY. With that option alone
off, ``llr_link_restart`` fails on credit conservation with the trace of
the defect, and ``make model-counterexamples`` checks this and each
other option's counterexample. ``make model`` passes (specification,
section 10).

3. Layout
=========

Synthesis of aee847a gave 50,389 cells against release 1.2.1's 53,098,
and 8,049.4 um2 of cell area after routing against 8,247.5, with the same
flow settings. The two RTL changes add a 6-bit counter and a few gates,
so most of the difference is the synthesis of unchanged logic; its cause
was not traced. The floorplan sized the core at 56% from the smaller
area, with the seven-row margin and aspect ratio of release 1.2.1:

.. code-block:: text

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 239.164 119.589 ) um
   [INFO IFP-0101] Core BBox: (  1.890  1.890 ) ( 237.222 117.450 ) um

The die is 28,601.4 um2 at a ratio of 1.9999. Global routing ended
without overflow, and detailed routing with 0 violations after 48
minutes. The repair stage found setup +36.7 ps and hold -16.4 ps at the
extracted routed database and added 346 cells. The hold trim removed
925 of 3,399 hold cells, sized 861 down to HB1xp67, 431 to HB2xp67 and
379 to HB3xp67, and kept 803, and estimated setup +35.6 ps and hold
+18.6, +12.2 and +0.1 ps at SS, TT and FF afterwards. The
touch-up added 4 cells, and the early-sink stage found no register to
move:

.. code-block:: text

   [INFO FLW-1041] ECO sinks: latest clk sink 371.5 ps at SS, registers before 314.0 ps on nets with buffers are moved
   [INFO FLW-1043] ECO sinks: 0 registers to move

Sign-off's worst setup path at SS is a clock gate enable in the receive
collection:

.. code-block:: text

   setup/func/SS  0.035486 ns, u_rx_collect.lane_taken[5]$_SDFF_PP0_/QN to u_rx_collect._16835_/ENA
   hold/func/FF   0.003778 ns, pcs_rx_data[412] to u_rx_collect.lane_data[412]$_DFF_P_/D
   setup/shift/SS 1.8951 ns, scan_en to u_tx_ingress.entry[0][102]$_DFFE_PP_/SE

The clock report passed at both corners:

.. code-block:: text

   Corner SS
     clk      registers   8057    314.9    348.8    371.5     56.6
   Corner FF
     clk      registers   8057    181.4    203.6    220.4     39.0

pass-21 took 15,531 s, of which detailed routing took 48 minutes and the
five ECO stages from the split to the early sinks about two and a half
hours, beside pass-22 on the same machine. pass-22's final database gave
pass-21's checksum
(``f363fad77977af0fc5da06d15eec19fcb38cd0961252233d65183f61034670a1``).

4. Sign-off of the final tests
==============================

pass-21's sign-off ran the bench of aee847a, which lacks the new test
phases. pass-23 brought pass-21's clone to commit 2fc242e, which adds
them, and ran ``make signoff`` again. The stage hashes left every flow
stage as it was, so the layout, the views and the checksum are
pass-21's, and sign-off, the Vt check, the own checks and the views
check ran again. Sign-off gave SIGNOFF PASS with every layout figure of
pass-21. The bench's 11 runs passed with the new phases, on the RTL and
in the gate-level runs of the synthesized and final netlists, with 574 of
574 lines and 224 of 224 branches covered and 30 of 30 and 20 of 20
mutants caught. The own checks and the views check passed, and the run
took 1,928 s.

5. Results
==========

.. table:: Release 1.2.1 against release 1.2.2

   ==================================  ==================  ==================
   Figure                              pass-19             pass-21
   ==================================  ==================  ==================
   Die (um)                            240.88 x 120.43     239.16 x 119.59
   Die area (um2)                      29,010.3            28,601.4
   Setup, func SS (ns)                 +0.055              +0.035
   Setup, shift SS (ns)                +1.194              +1.895
   Hold, func SS, TT, FF (ns)          +0.022, +0.011,     +0.020, +0.012,
                                       +0.002              +0.004
   Port registers around the mean      37.8 ps             27.8 ps
   Clock skew SS, FF (ps)              59.4, 39.0          56.6, 39.0
   Clock pin slew at TT (ps)           37.0                56.8
   Hold cells                          2,566               2,474
   Input ports over 20 ps              232 of 1,006        186 of 1,017
   Synthesized cells                   53,098              50,389
   Cell area (um2)                     8,247.5             8,049.4
   Utilization with taps               58.87%              59.12%
   Power (mW), IR drop                 99.0, 2.23%         98.5, 1.94%
   Own checks, views check             passed              passed
   ==================================  ==================  ==================

Setup at SS fell by 20 ps, the clock pin slew at TT rose by 19.8 ps to
within 3.2 ps of its target, and utilization rose by 0.25 points, each
still within its target. The input-port count of the hold table fell.

6. What failed or was not checked
=================================

* The new quiet-spell test shows payloads dropped as duplicates on
  release 1.2.1 in three of its 14 rounds; the others fail on the unit going UP
  before any intact flit of the new episode, on two init exchanges and
  on discarded flits.
* The bound of the integration notes on the round trip (2F of at most
  428 cycles) is derived from the guard and the quiet bound; the bench
  runs flights of up to 40 cycles each way.
* The cause of the smaller synthesis and of the higher clock pin slew at
  TT was not traced.
* pass-22 was stopped in its views stage, so its sign-off did not run.
