===========================================
Braeburn-LLR design review
===========================================

1. Findings
===========

The plan was read against the requirements in three independent passes
(ordinary operation, limits and errors, and budgets), and once more by a
second review of the plan, each working concrete cases through it. The
table below keeps each fault that was shown, its severity, the fix that
the specification now carries, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``), and model
names are the Murphi models of ``make model``.

.. table:: Review findings

   ====  ==========================================  ========  ====================================  ===================================
   No.   Failing case                                Severity  Fix                                   Covered by
   ====  ==========================================  ========  ====================================  ===================================
   1     A 6-bit credit count in entries wrapped     high      count freed entries in units of 4,    model ``llr_link`` (lane failure);
         modulo 64 while a lane failure hid every              so 128 entries freed without an       ``degrade`` (round trip of 64
         intact flit from the far end, losing 64               update never alias                    cycles, traffic both ways)
         or all credits
   2     The credit loop, 19 + 2F cycles, and not    high      the supported round trip is stated    ``workload``; ``backpressure`` at
         the replay buffer sets the round trip.                from the credit loop (2F up to 106    the credit-limited round trip
         At 2F = 320 ns the link ran at half rate              cycles), the replay buffer has
                                                               twice that
   3     No re-initialization after a reset of one   high      init exchange in control flits        model ``llr_link`` (reset of
         end: the far end dropped new seq 0 as a               (specification section 3.2)           either end); ``resets``
         duplicate and the link hung
   4     A lane failing in both directions blocked   high      receivers mask lanes with their own   model ``llr_link``; ``degrade``
         both health reports, and the link                     health, unanswered reports repeat     (one lane failing both ways in a
         livelocked at 8 lanes                                 on the two-lane rotation, link down   replay)
                                                               after 4096 cycles without an intact
                                                               flit
   5     A 4-entry ingress FIFO gave 4/5 of full     medium    six entries, the credit pulse at the  ``workload`` (flit 4 cycles after
         rate with one more switch stage                       pins 2 cycles after its flit, and     the credit pulse)
                                                               the next flit up to 4 cycles after
                                                               the pulse
   6     Width and alignment relied on lane          medium    valid and start per lane word, a      ``degrade``, ``deadlane`` (the
         valid and start bits that the PHY                     requirement on the PCS in the         testbench PCS model carries them)
         interface did not name                                integration notes
   7     Recovery from a lane failure waited for     low       rewind after every transmit width     ``degrade`` (recovery time
         the replay timer, because one NAK only                change, a new NAK after a receive     measured)
         was allowed                                           width change
   8     The receive macros did not fit in two       low       four columns of two in the north 76   trial placement, floorplan check
         rows of four                                          um of the receive part                in CI
   9     Figures: the late acknowledge matrix has    low       corrected in the plan                 specification
         18 inputs, the south edge 1,064 pins
   10    Init granted 128 credits while the          high      init completes only after the         model ``llr_link``; ``resets``
         surviving end's receive buffer was still              receive buffer has drained, and       (far end reset with the switch
         full                                                  drained entries are not counted       stalled)
   11    A cleared ack of 0 acknowledged flit 0      high      ack is 4095 after init                model ``llr_link``; ``crc``
         before it arrived, and an error on it                                                       (first flit after init damaged)
         hung the link
   12    Late init flits cleared a running link,     high      ``seen`` flag; clearing only on       model ``llr_link``
         and an end could not tell request from                entering INIT, ``seen`` = 1 inits
         answer                                                ignored when UP
   13    A lane dead from reset blocked init,        high      init flits carry ``rx_ok`` and are    ``deadlane``
         because health reports were refused in                sent on the two-lane rotation
         INIT
   14    Link-down recovery discarded flits that     high      link down keeps all state and         model ``llr_link``;
         neither end had lost                                  replays from ack + 1                  ``linkdown``
   15    An asynchronously asserted reset drove      high      both edges of each reset pass two     ``minreset`` (each reset alone
         synchronous reset inputs of the live                  plain flip-flops in their domain      and together, in each cycle of a
         domain's neighbours                                                                         transfer)
   16    A late init flit with ``seen`` = 1,        high      a reset end ignores received control  model ``llr_link``; bench run
         still in flight from the last INIT,                   flits for 512 cycles, longer than     ``lateinit``
         completes the INIT of a newly reset end,              the round trip that the integration
         which goes UP with cleared state while                notes allow
         the far end keeps its own
   17    A replay that ended when its pointer       medium    the replay ends at the framer, and    model ``llr_tx_pipe``; ``crc``,
         reached ``next_seq`` let a new flit                   untaken read data are held            ``degrade``
         overtake its last read
   18    The reset guard let a seen = 1 init flit   medium    INIT also waits for the transmit      ``lateinit`` (all four word cycles
         complete INIT in the cycle that first                 mask (specification section 3.2)      of a slot, and one usable lane)
         set the far end's rx_ok, so UP began
         with an empty mask and pcs_tx had a gap
   19    Clock nets at double width on M5 to M7     medium    double spacing at the layers' own     run record of the first full pass
         break the kit's width tables (M5 allows               width
         0.024 or 0.12 um, M6 and M7 0.032 or
         0.16 um); 0.048 um wires broke M5's
         rectangle-only rule 2,355 times
   ====  ==========================================  ========  ====================================  ===================================

2. Findings on the release 1.2 plan
===================================

The plan for release 1.2 (spare cells, hold-cell overshoot and a base
that rebuilds byte for byte) was read once more against the statement of
work, the specification, the constraints, the run records and the
sign-off tool's notes on spares and ECOs. The table below keeps the five
faults that were shown, numbered on from the findings above.

.. table:: Findings on the release 1.2 plan

   ====  ==========================================  ========  ====================================  ===================================
   No.   Failing case                                Severity  Fix                                   Covered by
   ====  ==========================================  ========  ====================================  ===================================
   20    Every spare was dont_touch, flops           high      gates and tie cells dont_touch,       the clock tree stage of the
         included. A dont_touch spare flop with                flops free with clock, SI, SE and     release 1.2 run
         tied inputs stops the tree builder                    D tied (specification section 9.4)
         (ODB-0370)
   21    Spare flops were plain DFFs, so a flop      high      spare flops are SDFHx1 with SI and    spare check (masters of each group);
         taken into use after tape-out would be                SE tied                               scan shift and sign-off's scan
         a non-scan flop, and the cell cannot                                                        checks once a change uses one
         change in a metal-only release
   22    The clock report collects every register    medium    the own checks count spares by        own checks of the release 1.2 run,
         clock pin, and the floorplan check flags              their prefix and leave them out of    and the spare check's bad cases (a
         unchained flops, so the spare flops with              skew, chain and plain-flop            floating input, a spare removed)
         tied clocks would fail both                           judgements
   23    The input-port overshoot was blamed on      medium    no margin on input ports at the       hold class tables of release 1.1
         the hold reference. The tree stage's 10               tree stage, routed repair finishes    and release 1.2
         ps margin with a 34 ps HB4xp67 step at                them, then hold cells are removed
         FF is the cause: a median PCS port needed             or sized down where every corner
         30.4 ps, got 68.4 ps and kept 36.8 ps                 keeps its margin (section 9.3)
   24    Two builds of one commit differed in        medium    the split session destroys wires in   two clean release 1.2 runs with
         bytes from the leaf-split session on, so              net-name order; the final database's  equal checksums; the checksum's bad
         a rebuild for a metal-only change could               canonical checksum is recorded        case (one cell moved)
         not be shown equal to the released base               (section 9.5)
   ====  ==========================================  ========  ====================================  ===================================
