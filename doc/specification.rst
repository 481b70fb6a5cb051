===========================================
Braeburn-LLR specification
===========================================

1. Design
=========

Braeburn-LLR is the link-level retry and lane-degrade unit of one switch
port. It sits between the port's switch buffers on the north side and an
eight-lane PCS on the south side, and moves one 512-bit flit per 800 MHz
cycle in each direction at full width, which is 409.6 Gb/s each way.

The transmit path takes payload from the switch, stamps a sequence number,
a piggybacked acknowledge and a credit count, adds a CRC-32, keeps every
data flit in a replay buffer until the far end acknowledges it, and cuts
each flit into 64-bit lane words on the surviving lanes. The receive path
collects lane words into flits, checks CRC and sequence, acknowledges good
data or asks for a replay with a NAK, and buffers accepted flits for the
switch. A lane-degrade controller exchanges lane health with the far end
and picks the transmit width. Registers are reached over AXI4-Lite.

The block is one flat level, ``braeburn_llr``, on ASAP7 with RVT and LVT
cells only. The ports and registers are given in the interface
description, and the physical plan in section 9.

2. Flit format
==============

Every flit on the lanes has the layout below. Bits 511:448 are produced
by the unit. The switch supplies the payload only, so bits 511:448 of
``sw_tx_flit`` are not read. ``sw_rx_flit`` carries a received data flit
exactly as it arrived on the lanes.

.. table:: Flit fields

   ========  =========  ==================================================
   Bits      Field      Contents
   ========  =========  ==================================================
   447:0     payload    switch data, or control fields (section 2.2)
   453:448   credit     cumulative count of freed receive entries, in
                        units of 4, modulo 64
   455:454   kind       00 idle, 01 data, 10 NAK, 11 control
   467:456   seq        sequence number of a data flit, else 0
   479:468   ack        last data sequence number received in order and
                        intact, 4095 when none has been received
   511:480   crc        CRC-32 over bits 479:0
   ========  =========  ==================================================

2.1 CRC
-------

The CRC uses the polynomial 0x04C11DB7 with the register seeded to all
ones. Bits 479:0 enter the register most significant bit first, without
reflection and without a final inversion. The register after bit 0 is the
CRC field, its bit 31 in flit bit 511. The values below are given for
testbench self-checks.

.. table:: CRC reference values

   ==========================================  ============
   Bits 479:0                                  CRC
   ==========================================  ============
   all zeros                                   0xEF6EB7DF
   all ones                                    0x4D70CED0
   byte i (bits 8i+7:8i) equal to i, i < 60    0x2AF0DC76
   ==========================================  ============

A flit is intact when its CRC matches and its lane words were well formed
(section 5.3).

2.2 Control flits
-----------------

Control flits carry the init exchange and the lane health exchange. Their
fields lie in the low payload bits, and payload bits 447:32 are zero.

.. table:: Control flit payload

   ======  ========  =====================================================
   Bits    Field     Meaning
   ======  ========  =====================================================
   0       init      this is an init flit (section 3.2)
   1       seen      init only: the sender has seen the far end's init
                     and its receive buffer is empty
   2       report    the flit carries a new health report and asks for an
                     answer (section 5.4)
   7:3     (zero)
   15:8    rx_ok     the sender's receive lane health
   23:16   tx_mask   the lanes the sender now uses for ordinary flits
   31:24   echo      the last ``rx_ok`` the sender received from the far
                     end
   ======  ========  =====================================================

Idle, NAK and control flits carry seq 0, and idle and NAK flits a zero
payload. Every flit, whatever its kind, carries the sender's current ack
and credit fields. The receiver uses them as section 4.2 gives.

3. Link states
==============

Each end of the link is in one of three states, which the STATUS register
shows.

.. table:: Link states

   =======  ========================================================
   State    Transmitted flits
   =======  ========================================================
   INIT     init flits only, in the two-lane rotation (section 5.5)
   UP       data, replay, NAK, control and idle flits
   DOWN     health reports only, in the two-lane rotation
   =======  ========================================================

3.1 Sequence state
------------------

The sender holds ``next_seq`` (the seq of the next new data flit),
``oldest`` (the oldest unacknowledged seq) and ``far_credits``. The
receiver holds ``expected`` (the seq it accepts next), ``ack`` (the last
seq it accepted) and the freed-entry count. Sequence arithmetic is modulo
4096. At most 128 flits can be unacknowledged, because each unacknowledged
flit holds one of the 128 far-end credits, so the 256-entry replay buffer
never overwrites an entry that is still needed.

Clearing the sequence state sets ``next_seq``, ``oldest`` and ``expected``
to 0, ``ack`` to 4095 (nothing received), ``far_credits`` to 128, the
last received credit field to 0 and the freed-entry count to 0. It
discards the replay buffer and adds the number of unacknowledged flits,
``next_seq - oldest``, to the INIT_DISCARDED counter. Flits waiting in the
ingress FIFO are kept, because they were never sent.

3.2 Init exchange
-----------------

A link starts with an init exchange. An end enters INIT and clears its
sequence state in two cases only:

* when its own ``rst_n`` is released, and
* when it receives an intact init flit with ``seen`` = 0 while it is UP
  or DOWN, which shows that the far end has restarted.

An end in INIT sends init flits continuously. An init flit carries
``seen`` = 1 once the end has received at least one init flit in this
INIT episode and its receive buffer is empty. Entries that drain to the
switch during INIT are not counted as freed, because they were received
before the far end restarted. The buffer contents are kept, and reach the
switch, so flits that were acknowledged are never lost.

An end leaves INIT for UP when its own ``seen`` condition holds, it
has received either an init flit with ``seen`` = 1 or any intact non-init
flit after its first init flit, and its transmit mask is set. The second
case covers a far end that has gone UP and no longer sends init flits.
An intact init flit with ``seen`` = 0 that arrives in INIT outside the
reset guard withdraws an earlier ``seen`` = 1 and an earlier non-init flit,
because the far end has restarted again. The end then waits for
``seen`` = 1 from the far end's new episode, or for a non-init flit after
that init flit. It does not clear the sequence state again, since it has
sent no data since it entered INIT.

An end in INIT also withdraws them when it has received no intact flit
for 64 cycles. An end in INIT or UP sends a flit in every slot, so such a
quiet spell means that the far end's flits are lost, for example because
it has restarted and its new episode's flits are damaged. Once the far
end's reset guard has run out, it cannot tell this end's ``seen`` = 1
from a current one, and the two ends would go UP on different episodes.
The end then waits as after ``seen`` = 0, and its own ``seen`` is
unchanged.

The transmit mask follows the far end's ``rx_ok`` by two cycles (section
5.1), so the first flit of UP always has lanes to go on, and an end whose
far end reports fewer than two usable lanes stays in INIT. The flit that
completes INIT is not otherwise used.

In UP and DOWN, an init flit with ``seen`` = 1 changes only the far end's
``rx_ok`` and ``echo`` (section 5.4). It can only be a late copy from the
far end's INIT episode, which ended when the far end saw this end's
``seen``.

For 512 cycles after its own ``rst_n`` is released, an end ignores every
received control flit, so that an init flit sent before the reset cannot
complete the new INIT episode. The guard must be longer than the link's
round trip plus the 64-cycle quiet bound of INIT, so that an end has
withdrawn a stale ``seen`` = 1 before its last init flits can reach a
restarted far end past its guard. The integration notes bound the round
trip accordingly. Data flits are dropped in
INIT anyway. The init exchange after a reset therefore takes at least
512 cycles.

Each init flit carries the sender's ``rx_ok``, so both ends know the
usable transmit lanes when they enter UP. Init flits carry ack 4095 and
credit 0.

3.3 Link down and recovery
--------------------------

An UP end goes DOWN when fewer than two lanes are usable in either
direction (section 5.1), or when no intact flit has been received for
4096 cycles. These cycles are counted in UP, from the later of the entry
into UP and the last intact flit. The sequence, acknowledge, credit and
replay state is kept. While DOWN, the end sends health reports in the
two-lane rotation, returns no credits to the switch, and still updates
its sender from received flits (section 4.2). DOWN health reports carry
``report`` = 1, and an UP end answers them.

A DOWN end goes UP when it receives an intact non-init flit and at least
two lanes are usable in each direction. It then rewinds its transmitter
to ``oldest`` (section 4.3), so every unacknowledged flit is replayed and
delivered exactly once. The rewind may come before the ack field of the
flit that ends DOWN is used. The flit held in the replay read register at
DOWN may be sent once in the first slots of UP, before the rewind. An
init flit with ``seen`` = 0 takes a DOWN end to INIT.

4. Transmit
===========

4.1 Flit choice
---------------

One flit is issued in every flit slot, which lasts 8, 4 or 2 lane cycles
at 8, 4 or 2 lanes. In INIT and DOWN every flit is a control flit. In UP
the flit is chosen in the priority order below.

.. table:: Transmit priority in UP

   ========  =====================================================
   Priority  Flit
   ========  =====================================================
   1         control flit requested by the degrade controller
   2         NAK requested by the receive check
   3         replay of the flit at the replay pointer
   4         new data flit from the ingress FIFO, if
             ``far_credits`` > 0 and no replay is in progress
   5         idle flit
   ========  =====================================================

A new data flit takes seq ``next_seq``, spends one far-end credit and is
written to the replay buffer at address ``seq mod 256``. A replayed flit
keeps its seq and payload, spends no credit, and gets the current ack and
credit fields and a new CRC. The ERROR_INJECT register inverts CRC bit 0
of the next data flit sent, new or replayed.

4.2 Acknowledge and credits
---------------------------

Only intact non-init flits received in UP or DOWN update the sender. The
ack field of such a flit acknowledges all flits up to and including that
seq when it lies in the window from ``oldest - 1`` to ``next_seq - 1``,
and is ignored otherwise, and ``oldest`` becomes ack + 1. Its credit
field ``c`` adds ``4 * ((c - last) mod 64)`` to ``far_credits``, and
``last`` becomes ``c``. The ack and credit fields of init flits are not
used in any state, so ``oldest``, ``far_credits`` and ``last`` never move
on an init flit.

The receiver counts each receive-buffer entry read out by the switch in
UP or DOWN. The credit field of every transmitted flit is bits 7:2 of
that count. Up to three freed entries wait for the next unit of 4. At
most 128 entries can be freed while the far end sees no intact flit,
because the far end cannot send more than 128 data flits without a credit
update, so the 6-bit count in units of 4 never aliases.

4.3 Rewind
----------

The sender rewinds, setting the replay pointer to ``oldest``, when:

* it receives an intact NAK (after using its ack field),
* the replay timer expires (below),
* its transmit lane mask for ordinary flits changes, since flits in
  flight at a width change are usually lost, and
* it goes from DOWN to UP.

A rewind with nothing unacknowledged starts no replay and ends one that
is running. A replay may go on through flits acknowledged meanwhile. A
rewind during a replay restarts the replay from ``oldest``. The replay
buffer is single-ported, so a rewind that meets the write of the last new
flit starts one cycle later.

A replay ends when the framer has issued the flit before ``next_seq``,
not when the replay pointer reaches it, and replay data that the framer
does not take in its slot are held in the read register. New flits wait
until the replay has ended, so they never overtake it. A rewind discards
the replay read in flight and the contents of the read register. After a
control or NAK flit takes a replay's slot, and after the last replayed
flit, up to two slots may be idle.

The replay timer counts cycles in UP while flits are unacknowledged and
``oldest`` does not move, and is zero in every other cycle. It starts
again from zero when ``oldest`` moves and after each expiry. It expires
once its count reaches or passes the REPLAY_TIMER value (512 by default),
and a value of 0 disables it. From every rewind until the replay that the
rewind started has issued its first flit, the count holds and cannot
expire, so every replay sends at least its first flit before a timer
rewind can discard it. A rewind with nothing unacknowledged ends the
hold. The count also runs while the timer is disabled. A REPLAY_TIMER
write, or the default restored by ``axi_rst_n``, that sets a limit at or
below the count therefore gives a rewind within a few cycles.

5. Lanes
========

5.1 Lane masks and width
------------------------

The receive lane health ``rx_ok`` of an end is ``pcs_lane_ok`` with the
lanes of LANE_DISABLE removed. The end receives only on those lanes, and
reports them to the far end. The usable transmit lanes are the far end's
last reported ``rx_ok``, with the lanes of the local LANE_DISABLE removed.
The transmit width is 8 when all eight are usable, else 4 when four or
more are usable, else 2 when two or more are. The ordinary lane mask is
the lowest-numbered usable lanes, as many as the width. With fewer than
two usable lanes in either direction the link goes DOWN.

5.2 Lane words
--------------

At width W a flit is sent in 8/W consecutive cycles. Flit bits
64s+63:64s (slot s, 0 to 7) are sent in word cycle s / W on the active
lane of rank s mod W, counting active lanes upward from lane 0. Every
active lane has ``pcs_tx_valid`` high in every word cycle, and
``pcs_tx_start`` high in the first. Inactive lanes have valid, start and
data at zero. Flit slots follow each other without gaps, so an active
transmitter always drives at least two valid lanes. During reset every
lane is inactive.

The PCS must carry valid and start with each lane word to the far end, in
its block header. The receiver derives width, lane order and flit
alignment from these bits alone, so a lost control flit never leaves it at
the wrong width or phase.

5.3 Receive collection
----------------------

A receive lane word is taken where ``pcs_rx_valid`` is high and the lane
is in ``rx_ok`` of the same cycle. A lane's word is not taken in the cycle
in which its ``pcs_lane_ok`` falls, and is taken in the cycle in which it
rises. Cycles in which no word is taken are skipped.

* A cycle whose taken words all have start set, on 2, 4 or 8 lanes, begins
  a flit of width equal to that lane count, and a flit still being
  collected is dropped as malformed.
* A cycle without start continues the flit being collected when it has
  exactly the same taken lanes. A flit is complete after 8/W word cycles.
* Any other cycle is malformed. The flit being collected, if any, is
  dropped and counted as malformed. Words taken while no flit is being
  collected are dropped without being counted, whether they lack start
  or have it on a lane count other than 2, 4 or 8.

A malformed flit counts as a CRC error.

5.4 Health exchange
-------------------

An end's health report is its ``rx_ok``. A report is pending whenever
the far end's last ``echo`` differs from ``rx_ok``, so a change in INIT
or DOWN is reported from the entry into UP. When ``rx_ok`` changes in UP,
the end sends a control flit with ``report`` = 1. A pending report is
sent again every 64 cycles as a two-lane control flit on the next pair of
the rotation. While answers fall due, the resend waits for them.

An end that receives a control flit with ``report`` = 1 records the far
end's ``rx_ok``, chooses its new lane mask, and answers with a control
flit with ``report`` = 0 sent on the new mask. An answer that falls due
with a new report of the end's own goes in one control flit with
``report`` = 1 on the new mask. Every intact control or init flit updates
the far end's ``rx_ok`` and ``echo`` at the receiver.

A receiver whose flit width changes may send a new NAK (section 6.1),
because flits in flight at the change are usually lost.

5.5 Two-lane rotation
---------------------

Init flits, DOWN health reports and repeated reports are sent at width 2,
each on the next pair of the rotation (0,1), (0,2), ... (0,7), (1,2), ...
(6,7), which has 28 pairs and then starts again. A lane that has failed in
one or both directions therefore cannot block the exchange, and an end
with a dead lane from reset still completes INIT.

6. Receive
==========

6.1 Check and acknowledge
-------------------------

An intact data flit received in UP or DOWN is handled by its seq.

.. table:: Receive decision for an intact data flit

   =================================  ======================================
   Condition                          Action
   =================================  ======================================
   seq = expected, buffer not full    accept, expected + 1, ack = seq
   seq = expected, buffer full        drop, count a protocol error
   expected - seq in 1 to 2048        duplicate, drop silently
   any other seq                      gap, drop, count a sequence error,
                                      send a NAK if allowed
   =================================  ======================================

A flit that is not intact counts a CRC error in every state, and sends a
NAK if allowed in UP only. A gap in DOWN sends no NAK. After a NAK is
sent no further NAK is allowed until a flit is accepted after it or the
received width changes after it. An accept or a width change does not
count while the NAK still waits in the framer, including the cycle in
which the framer sends it and the cycle in which the NAK is decided,
because the NAK names the last good seq and the far end replays
everything after it.
A NAK not yet sent when the link goes DOWN is sent after the return to
UP. A NAK names ``ack``, the last good seq, in its ack field. In INIT all
data flits are dropped.

6.2 Receive buffer and switch link
----------------------------------

Accepted flits enter a 128-entry receive buffer, and are sent on
``sw_rx_flit`` in order, one per cycle at most, while the switch has
credits. The unit starts with no switch credits after ``rst_n`` and gains
one for each ``sw_rx_credit`` pulse, up to 255.

7. Pipeline and latency
=======================

At full width a transmit flit passes the stages below, counted from the
cycle in which ``sw_tx_valid`` is high at the pins.

.. table:: Transmit pipeline

   =====  ============================================================
   Cycle  Stage
   =====  ============================================================
   0      captured into the ingress FIFO
   1      framer: flit choice and stamping
   2      CRC stage A, replay buffer write of a new data flit
   3      CRC stage B
   4      lane crossbar into the lane output registers
   5      first lane word at the pins
   =====  ============================================================

The acknowledge path is counted from the cycle in which the last lane word
of a received data flit is at the pins.

.. table:: Acknowledge pipeline

   =====  ============================================================
   Cycle  Stage
   =====  ============================================================
   0      lane input registers
   1      collection into the assembly register
   2      CRC check stage A
   3      CRC check stage B, sequence decision, new ack
   4      framer stamps the new ack
   5-7    CRC stages and lane crossbar
   8      first lane word of the flit carrying the ack at the pins
   =====  ============================================================

At narrower widths the framer issues one flit every 8/W cycles and both
latencies grow. The table below gives the latency limits. At full width
they hold under full-rate traffic, and at 4 and 2 lanes on a link that is
otherwise idle.

.. table:: Latency limits

   =====  ==========  ===========
   Lanes  Transmit    Acknowledge
   =====  ==========  ===========
   8      7 cycles    11 cycles
   4      8 cycles    11 cycles
   2      17 cycles   17 cycles
   =====  ==========  ===========

Replay data are read from the macros and registered next to them before
the framer's select, so the replay pointer runs two cycles ahead of the
framer. New flits wait in the ingress FIFO during a replay.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The AXI clock ``axi_clk`` is ``clk`` gated by a clock gate whose enable is
the input ``axi_clk_en``. The port's clock controller drives
``axi_clk_en`` high in every second ``clk`` cycle, and gates the AXI
master's clock with the same phase, so both ends share each edge. The
testbench asserts this phase.

Transfers between ``clk`` and ``axi_clk`` are synchronous and
single-cycle. An ``axi_clk`` strobe lasts two ``clk`` cycles and is
turned into a one-cycle ``clk`` pulse in the first of them. A ``clk``
event for the AXI side is held until the next ``axi_clk`` edge.

8.2 Resets
----------

Each domain has an active-low asynchronous reset input, ``rst_n`` for
``clk`` and ``axi_rst_n`` for ``axi_clk``. Both clocks run during reset.
Each reset is synchronized in both edges by two plain flip-flops in its
own domain, with no asynchronous clear, so its assertion never disturbs
the domain that stays live. The synchronized reset acts as a synchronous
reset on control registers. Datapath registers have no reset. In mode
shift the synchronized resets are held inactive.

The table below gives the effect of each reset alone and its minimum
length. The minimum covers the two synchronizer stages and the deepest
control pipeline that the reset must clear.

.. table:: Resets

   ==============  =========================  ==================================
   Reset           Minimum length             Effect
   ==============  =========================  ==================================
   ``rst_n``       8 ``clk`` cycles           every ``clk`` register: the link
                                              goes to INIT, FIFO, replay and
                                              receive buffers are emptied, the
                                              counters are cleared, no lane is
                                              active, ``sw_rx_valid`` and
                                              ``sw_tx_credit`` are low
   ``axi_rst_n``   8 ``clk`` cycles           the AXI slave drops any access
                   (4 ``axi_clk`` edges)      and holds its ready and valid
                                              outputs low, configuration and
                                              interrupt state return to their
                                              defaults, ``axi_irq`` is low
   ==============  =========================  ==================================

During ``rst_n`` alone the AXI side stays live. Reads return the reset
values of ``clk`` registers, and writes to ERROR_INJECT and to counters
have no effect. Configuration registers keep their values.

During ``axi_rst_n`` alone the link keeps running. The configuration
defaults take effect at once, so a LANE_DISABLE that returns to 0 changes
``rx_ok`` and starts a health report. Counters keep their values, and an
injection that waits is kept through ``axi_rst_n``.

No port accepts a transfer while the logic behind it is in reset. The
unit returns one ``sw_tx_credit`` pulse for each of the six FIFO entries
after ``rst_n``, starting no later than 4 cycles after the reset is
released. A ``sw_tx_valid`` without a credit is dropped and counted as a
protocol error.

8.3 Modes
---------

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. In mode ``shift``,
``scan_mode`` is held at 1 for the whole test, which holds the
synchronized resets inactive, and ``scan_en`` is high while the scan
chains shift at 100 MHz, which opens every clock gate. There is no
separate capture mode.

9. Physical plan
================

The die is a 2:1 rectangle with its long edge to the south, toward the
PCS. The core is set in from it by seven rows (1.89 um) on every side and
sized for 56% utilization of cells and macros over the core. A core of
height h is therefore 2h + 3.78 um wide, which at the block's area is an
aspect ratio of 0.4920. The transmit datapath takes the west part and the receive datapath the
east part, and both cross the short dimension from the lane pins in the
south to the flit-link pins in the north. The derivation of the sizes and
the measured figures are in the run records.

9.1 Clock tree
--------------

One tree is built from ``clk``, which enters on the east edge. The clock
gates are its branches, and the memories hang on it beside the
registers. A gate over more than 500 registers is split before the tree
is built into one clone for each cluster of its registers, placed at the
cluster's centre. The tree's nets carry double spacing on M5 to M7, and
the tree is sized for M5 wires. They keep the layers' own width, because
the width tables of M4 to M7 allow only the minimum and five times it.
The global router gives the clock layers M5 to M7 only to the nets that
drive no register; a leaf net, which drives registers or memories, takes
the signal layers M2 to M7 like any other net. The constraints are read
again once the tree stands, so that port delays count from its mean
arrival.

A routed leaf can come out far longer than the tree's estimate where the
lower layers are crowded. After detailed routing, each clock net whose
sinks see more than 60 ps of slew at SS on the extracted parasitics is
split: its sinks farther from the driver than the median get a copy of
the driver at their centre, fed from the driver's own input net, and
only the nets concerned are routed again. A net whose copy would hang on
a clock gate's output is not split, because the gate cannot take the
second load.

The routed tree is then timed at SS once more. Each clock net whose sinks
all arrive more than the skew target less 5 ps before the latest sink
gets one BUFx4 ahead of its driver, at the highest net of such a
subtree, so that one buffer delays a whole gated branch. After the hold
repair, a register that arrives that early on a net that also drives
buffers is moved onto the nearest of those buffers whose output arrives
later, which is a leaf of the same clock gate.

The tree's target is a skew of at most 62.5 ps, half a tenth of the
period, at SS and at FF, over every register and memory clock pin as the
clock report measures it: the rising edge's arrival midway between early
and late, counted from the ``clk`` port with its driving cell. The tree
is built for an insertion delay of about 330 ps at SS and 200 ps at FF,
and the clock pin slew stays within 60 ps. The registers on port paths
lie within 62 ps of the mean arrival.

The tree builder delays the AXI clock gate behind a chain of delay
buffers, which left every ``axi_clk`` register about 450 ps behind the
``clk`` registers. The flow removes such a chain and feeds the gate from
the point where it branched off. The CSR's own register groups are not
clock gated, since gates nested behind the AXI gate formed a second level
that the builder balanced 150 ps apart from the other ``axi_clk``
registers.

The builder balances the gated branches against the free tree only
coarsely, and it hangs the memories on a tree of their own. Once the tree
stands, the flow lifts the early side to a target 12 ps below the mean. Each gate
whose registers arrive more than 8 ps before the target gets buffers on
its clock pin, and then each leaf net still more than 15 ps before it
gets a buffer between its driver and its registers. Registers moved
later need more hold delay on their input ports, which is why the target
lies below the mean. The ``axi_clk`` branch is left alone.

9.2 Scan chains
---------------

The 8,144 scan flops form 16 chains of at most 800, each between its
``scan_in`` and ``scan_out`` ports on the east edge. The registers of one
clock gate, or of the free tree, form a clock group. The groups follow
each other east first, each in bands from south to north, and the order
is cut into chains of equal length. Each run of one group inside a chain
is laid in an even number of strips, the first running west, so that
every run starts and ends on the east side of its band. Where a chain
passes from one group to the next, a lockup latch (DLLx1, open while its
clock is low) on the launching group's clock holds the bit for half a
cycle, so that no skew between the groups needs hold delay. The scan
ports are timed in mode ``shift`` only, at its 10 ns period.

9.3 Hold repair and utilization
-------------------------------

The outline stays within 29,200 um2 of die area. The final database holds
at most 8,000 hold-repair cells, and its utilization of cells and macros
over the core stays within 60%. Hold repair uses the kit's hold buffers
HB1xp67 to HB4xp67 from the clock tree on, since they give about 2.5
times the delay of a BUFx2 at FF for 1.4 times its area. Input ports are
closed against a minimum input delay of 0 from the mean clock arrival.

Hold is repaired after the clock tree on the tree's own estimate, and on
the routed database on its extracted parasitics, but not at global route:
the first global route gives some clock nets detours that later
incremental routes take back, and hold delay sized against them is not
needed on the routed block and costs setup at SS.

The repair after the tree keeps a margin of 10 ps on register paths and
none on paths from input ports. One HB4xp67 adds about 34 ps at FF, so
with the margin a port that needed 30 ps received two of them and kept
37 ps. The routed repair finishes the ports at its own margin of 5 ps.
After it, each hold cell is removed, or sized down to the smallest of
HB1xp67 to HB3xp67, wherever every path through it and through its
driver keeps 5 ps of hold at SS, TT and FF, setup does not get worse and
no slew or load limit is passed. An input port with a hold cell on its
path keeps at most 20 ps of hold slack at its binding corner, the least
of SS, TT and FF.

The flow's timer has both corners loaded, and it gives a generated clock
the slow corner's latency up to its source at the fast corner too. The
flow therefore times the ``axi_clk`` registers on ``clk`` through their
gate, with the second period that ``axi_clk_en`` allows them on paths
that start and end on the AXI side. Sign-off times them on ``axi_clk``
one corner at a time.

9.4 Spare cells
---------------

The block is placed 64 times on a switch and is mended after tape-out by
changes to metal and via layers only, so it carries spare cells in
groups. Every spare is RVT and its instance name starts with
``spare_``, followed by the group (``spare_g07_nand2``). A group holds
the cells in the table below, about 1.78 um2 in one row.

.. table:: Cells of a spare group

   ==========  ==================  ======  =========================================
   Function    Cell                Inputs  Note
   ==========  ==================  ======  =========================================
   nand2       NAND2x1             high
   nor2        NOR2x1              low
   and2        AND2x2              high
   or2         OR2x2               low
   inv0, inv1  INVx1               low     inv1 serves as the mux select inverter
   buf         BUFx2               low
   mux         AO22x1              low     2:1 mux with inv1; the kit has no mux cell
   aoi22       AOI22x1             high
   xor2        XOR2x1              low
   flop0/1     SDFHx1              low     scan flop, so that a flop taken into use
                                           joins a chain and full scan holds
   tiehi       TIEHIx1             none    drives net ``spare_gNN_hi``
   tielo       TIELOx1             none    drives net ``spare_gNN_lo``
   ==========  ==================  ======  =========================================

Every input of a spare is tied to a tie cell of its own group, and every
output is left open. The gates, the tie cells and the two tie nets are
dont_touch, so that repair neither sizes nor removes them. The flops are
not, because the tree builder stops on a dont_touch flop (ODB-0370).
Their clock, scan input, scan enable and data inputs are tied low, so
they join no chain and no tree until a change takes them.

The groups are placed after global placement and resizing, before
detailed placement and the clock tree, and keep their places from then
on. Their places come from the rows found in the database, not from
coordinates. A grid of 6 by 3 places over the core puts every point
within 28 um of a grid place. Places that fall on a memory move to the
nearest row, and further groups then go to the row points left farthest
from a group until every point is within 28 um. Two more groups go
beside the centre of the register block's cells and two beside the
degrade controller's, where register and interrupt changes land. The
placer aims 2 um inside the reach of 30 um, one repeater pitch for a
patch wire, because legalising moves the groups. The spares count in the
utilization.

The own checks count spares by their prefix and leave them out of the
skew, chain and plain-flop judgements. The spare check requires complete
groups of the cells above, every input on its own group's tie net, open
outputs, the dont_touch settings above, every row point within 30 um of a
group, and the final database to hold the same spares, master for
master, as the placed one.

9.5 Release base
----------------

A metal-only change must be drawn on the database that was released.
``make signoff`` writes a checksum of a canonical dump of the final
database beside the hand-off views. The dump lists the die area, the
ports' pins, every instance with its master, place, orientation and
status, and every net's routed wire segments and vias and its special
wires, each sorted, so that it does not depend on the order of objects
in the database. Two builds of one commit give the same checksum, and a
release records it in its run record.

10. Protocol models
===================

The retry, credit, init and width-change rules are checked by two Murphi
models, run by ``make model`` outside CI. ``llr_link`` is a message model
of two ends with a lossy, in-order channel each way, at two credits, a
sequence space of four and a replay buffer of four, with one reset or lane
event. It runs a second time as ``llr_link_restart``, with one flit of
channel depth, a data flit from end 1 before the first disruption, and up
to two resets of end 1. ``llr_tx_pipe`` models the framer and the replay
read pipeline cycle by cycle at six credits. Each model has rule options
that select the rules of sections 3 and 4 as they stand. ``make
model-original`` switches them off, which gives the earlier rules and
their counterexamples. ``make model-counterexamples`` switches off one
option at a time in the model that reaches its counterexample, and
passes only when each such run stops on a failed property.

.. table:: Model results, 4 threads

   ================  ==============================  ===============================
   Model             Earlier rules                   Rules of sections 3 and 4
   ================  ==============================  ===============================
   llr_link          credit conservation fails       passes, 2,651,670 states in
                     after some 20,000 states        88 s
   llr_link_restart  credit conservation fails       passes, 2,340,291 states in
                     after some 1,400 states         78 s
   llr_tx_pipe       a new flit overtakes a replay   passes, 62,424 states in 19 s
                     after some 200 states
   ================  ==============================  ===============================

The pipeline counterexample ends a replay when the pointer reaches
``next_seq`` while its last read is still in flight, so a new flit is
issued ahead of it. The rule in section 4.3 now ends the replay at the
framer and holds untaken read data, which the RTL does.

The first message counterexample had end B UP, and an init flit with
``seen`` = 1 from the INIT episode that just ended still in flight when
end A was reset. A entered INIT, received that flit, and went UP at once
with cleared state, while B kept its sequence and credit state. The reset
guard of section 3.2 drops every received control flit at a reset end
for longer than the link's round trip, so that no flit from before the
reset can complete its INIT. The RTL implements it with a guard of 512
cycles.

The second needs two resets of one end. End 0 held end 1's data flit in
its receive buffer when end 1 was reset, so it entered INIT and sent
``seen`` = 0 until the buffer drained. End 1 answered with ``seen`` = 1
and was reset again. End 0 kept that ``seen`` = 1 through the new
``seen`` = 0, went UP on it once its buffer drained, and sent seq 0. It
then received the new episode's ``seen`` = 0, cleared its state and
counted seq 0 as discarded, while end 1 went UP on end 0's earlier init
flits and accepted seq 0. End 0's next seq 0 was dropped as a duplicate.
With the rule of section 3.2, a ``seen`` = 0 in INIT withdraws the
earlier ``seen`` = 1. With only this rule option off, ``llr_link_restart``
fails in the same way, and ``llr_link``, with one reset, passes.

The third also needs two resets of end 1, the second of which comes
while end 0 waits in INIT on the first episode's ``seen`` = 1, and then
the loss of every flit of end 1's new episode until its guard has run
out. End 0 goes UP on the stale ``seen`` = 1 once its buffer drains, and
end 1, past its guard, goes UP on end 0's init flits. End 1's later
``seen`` = 0 restarts end 0, which discards its seq 0 while end 1 has
accepted it. With the quiet rule of section 3.2, end 0 has withdrawn the
``seen`` = 1 long before the far end's guard runs out. With only that
rule option off, ``llr_link_restart`` fails on credit conservation, and
the same trace without the credit invariant loses a payload without
counting a discard. Where a multi-threaded run fails, its state count
varies from run to run.

The models are small. The message model carries the marked stream in one
direction only, credits of 2 in units of 2, and nondeterministic timers.
It stands for the 512-cycle reset guard with markers that are never lost,
which end the guard once the far end has received an intact flit of the
new episode, and with a rule by which the guard runs out while no such
flit has arrived. That rule also loses every flit in flight both ways,
since the model cannot tell the far end's flits sent before the reset
from later ones. The 64-cycle quiet rule is a rule of its own that can
fire at any time in INIT, since losses are unbounded. The pipeline model
leaves out CRC stage B, the lane crossbar and real credit counts. Neither
model ends a running replay on a rewind with nothing unacknowledged, as
section 4.3 does.
