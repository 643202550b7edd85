QoS rate and delay accounting unit
==================================

The unit keeps the QoS accounts of the base-station scheduler, one logical
channel at a time. For each feedback record it updates the averaged served
rate, the GBR deficit and the tentative bytes of the channel, and it tells the
allocation engine which two subbands suit the channel best and how many bytes
the channel may be given. It is built in ASAP7 for core_clk at 1.1 GHz
(909 ps) at the SS corner (0.63 V, 100 C).

What the unit shows at its ports is given in the interface specification:
ports, record formats, channel state, update rules, the order of requests that
meet, resets and the address map. This document explains how the design meets
it, and derives the sizes and margins of the implementation.

The design
----------

The unit is one partition, ``qau_slice``, hardened once and placed eight
times, and a top level, ``qau_top``. Each slice serves one cell carrier and
holds 1,024 logical channels, which gives 8,192 channels for the unit. A slice
takes one 80-bit feedback record in each core_clk cycle on its west edge and
sends one 80-bit output record towards the allocation engine on its east edge
ten cycles later. Nothing in the slice stalls, and the input has no ready
signal. Every record that enters must leave on time.

The top stacks the slices north to south, slice 0 in the south, and keeps its
own logic in a strip along the south edge. The strip holds the global
configuration decoder, the boost-curve registers and their broadcast to the
slices, the slot-strobe crossing from tmg_clk, the served-byte and violation
counters, and the reset synchronizers and distribution. The records do not
pass through the strip. The feedback and output ports of slice K reach the
top pins in the band of slice K through buffers only.

A slice synthesizes to about 7,800 cells and holds 20 SRAM macros, and the
strip to about 22,000 cells, so the unit has about 85,000 cells before scan
and layout repair, and 160 macros. The plan's estimate was 36,000 cells a
slice and about 310,000 for the unit. The section on sizing gives the reason
for the difference.

Slice pipeline
--------------

A record passes eleven register stages, one per core_clk edge. As in the
interface specification, edge n is the edge at which the fb port registers
capture the record.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - stage
     - edge
     - work
   * - I
     - n
     - The fb port registers capture the record. The type is decoded and the
       slot epoch is sampled. The channel is compared with the channels of
       the state-writing records in A, O and U.
   * - A
     - n + 1
     - The bank macros capture the read address, and the QoS macro the read
       or write. The compare results are registered as the selects of the
       forward mux at O and of the bypass at U, and the youngest match takes
       precedence.
   * - O
     - n + 2
     - The state operand is registered after the 8:1 bank mux and the forward
       mux. The QoS entry is registered after its 4:1 mux.
   * - U
     - n + 3
     - The updated state word is registered. When the record one place ahead
       writes state for the same channel, the update takes the U result of
       that record in place of the operand.
   * - W
     - n + 4
     - The bank macros capture the write. W holds a copy of the U result for
       forwarding, together with the QoS entry and the record fields that the
       lanes need.
   * - R
     - n + 5
     - The lane operands are registered at the lanes, after the wire that
       fans them out along the slice. Each lane holds the log of its rate.
       The log of the averaged rate, the delay log-ratio and the eligible
       bytes are shared.
   * - L
     - n + 6
     - The boost is looked up on the curve, and the weight of each lane is
       registered.
   * - T1
     - n + 7
     - First level of the top-two select, which orders the lanes within
       groups of two or three.
   * - T2
     - n + 8
     - Second level, which finds the best two lanes of the slice.
   * - G
     - n + 9
     - The output record (ALLOC or QOS_RSP) and the st event are assembled
       and carried towards the east and south edges.
   * - E
     - n + 10
     - The al and st port registers.

The output record and the st event of a record sampled at edge n leave in the
cycle launched by edge n + 10. The latency is therefore 10 cycles in the
slice, against a limit of 11. The top adds no register on the record path, and
the latency from pin to pin is also 10, against a limit of 13. Two of the
stages, R and G, are there for wire. R carries the operand from the band
between the banks, where the update sits, to the lanes, which spread east
along the slice. G carries the result from the select to the east edge and
the st event to the south edge.

Each stage holds one record for one cycle. A record makes one read of its
bank at A, at most one write at W and one access to the QoS store at A. A bank
macro has a read port and a write port, and a QoS macro serves one record per
cycle. Two records therefore never contend for a macro, and the slice takes
one record in each cycle.

As an example, take a round of 1,024 back-to-back ACK and TENT records. The
first is sampled at edge n and the last at edge n + 1,023, whose result is
launched by edge n + 1,033. Counted from the first edge to the last,
inclusive, as the limits count, the round takes 1,034 cycles, against 1,035
in a slice and 1,037 from pin to pin. A 125 us slot then holds
125,000 / (1,034 x 0.909), about 133 rounds.

Two paths set the period. The first is the cycle from A to O. The
clock-to-output of a bank macro is 218 ps in its typical-only view and 240 ps
with the 10% derate that such a view takes (an estimate). The cycle also holds
the wire from the farthest bank, about 80 um, a one-hot AND-OR bank mux and a
two-input forward mux, whose selects are already registered. We estimate the
cycle at 415 to 450 ps of the 909 ps. The second is the update loop from U
through the bypass mux and the update back to U. It keeps about 10% of the
period spare for the first ECO.

Memories
--------

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - organization
     - address
   * - state banks
     - fakeregfile_128x64
     - 16
     - 8 banks of two macros, one read and one write port, bit mask
     - bank = channel[9:7], word = channel[6:0]
   * - QoS store
     - fakeram_256x128
     - 4
     - single port
     - macro = channel[9:8], word = channel[7:0]

A bank holds the 128-bit state word of each of its 128 channels, the low 64
bits in one macro and the high 64 bits in the other. The two macros of a bank
are always read and written together. The fields of the interface
specification (section State of a channel) lie in the word as follows.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
   * - 34:0
     - avg
   * - 54:35
     - deficit
   * - 74:55
     - tentative
   * - 110:75
     - cqi
   * - 114:111
     - tag
   * - 127:115
     - unused, written as zero

A word of a QoS macro holds the QoS entry of one channel.

.. list-table:: QoS entry
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - GBR
   * - 39:20
     - MBR
   * - 55:40
     - budget
   * - 59:56
     - shift
   * - 62:60
     - priority
   * - 127:63
     - unused, written as zero

Each macro sits behind a wrapper, ``qau_sram_2p_128x64`` for the bank macros
and ``qau_sram_1p_256x128`` for the QoS macros. Simulation uses behavioural
models that we wrote, with the pins of the LEF views. The model of the register
file in the kit has other ports, and both kit models OR a write into the
stored word instead of replacing it. Neither can stand in for the macro.

A read and a write of the same address of a bank macro in one cycle is
undefined. Our model returns corrupted read data in that case, and the
testbench then fails on any design that relies on the value. The pipeline
meets this case only at distance 3 below, where the read data is not used.

Forwarding
----------

A record reads its bank at edge n + 1 and writes its update at edge n + 4.
A later record for the same channel that is sampled fewer than four cycles
behind it would read stale data, and the slice forwards the new value to it.

.. list-table::
   :header-rows: 1

   * - distance
     - what the bank read of the later record returns
     - where the new value comes from
   * - 1
     - stale, and the new value does not exist yet
     - the bypass at the update input, from U
   * - 2
     - stale
     - the forward mux at O, from U
   * - 3
     - undefined, because the write and the read share an edge
     - the forward mux at O, from W
   * - 4 or more
     - the written value
     - the bank

Only records that write state count as a match: ACK, TENT, CSI, and a QOS_WR
with the new-bearer bit set, whose update is an all-zero word. When several
records ahead match, the youngest one wins. Its result was computed from the
older ones and holds all their changes, while an older result would lack the
change of the younger record.

For example, take ACK, TENT, CSI and ACK records for channel 300 sampled at
edges 100 to 103, followed by an ACK for the same channel at edge 104. The
records at 101, 102 and 103 are at distances 3, 2 and 1 and all match. The
last ACK takes the U result of the record at 103 through the bypass. The
record at 100 is at distance 4 and has written its update at edge 104, in time
for a read at edge 105. If the record at 103 were for another channel, the
forward mux would take the result of the CSI from U, not that of the TENT
from W.

The QoS store is read and written at stage A by each record, in order. A
record therefore sees all earlier QOS_WR records without forwarding.

Channel state
-------------

The rules below are those of the interface specification (section Update),
with the reasons for them and some examples.

Slot epoch
^^^^^^^^^^

The slice counts slots in a 4-bit epoch that bc_slot advances. The epoch runs
from 1 to 15 and skips 0, because tag 0 is reserved for cleared state, after
reset and after a new-bearer write. Reset sets the epoch to 1. A GBR channel
then tops up at its first visit after reset, without waiting for the first
slot strobe.

A record samples the epoch at I and carries it. At U the record compares its
epoch with the stored tag. When they differ it makes the slot step once and
writes its epoch into the tag. The bypass and the forward muxes carry the tag
with the rest of the word, and records back to back across a slot strobe make
the slot step only once.

After fifteen slots without a visit the stored tag equals the epoch again,
and the channel misses one slot step. A running round never allows this,
because each round visits all channels and a slot holds about 130 rounds.

Averaged rate
^^^^^^^^^^^^^

The averaged rate is in bytes per slot. The slot step decays it once for
each slot in which the channel is visited (``avg - (avg >> s)``), and each ACK
adds its acked bytes shifted (``a << (15 - s)``). The result is an
exponential average with weight 2^-s on the newest slot. For example, a
channel served 8,000 bytes in each slot at shift 3 reads 1,000 bytes per slot
after the first slot, 1,875 after the second, 7,055 after sixteen and 7,962
after forty.

The field has 20 integer bits, because at shift 0 the average equals the
bytes of the last slot and a single ACK can carry 2^20 - 1 bytes. It has 15
fraction bits, as many as the largest shift. The term ``a << (15 - s)`` is
then never shifted right, and even a 1-byte ACK at shift 15 moves the
average. The field saturates at 2^35 - 1.

GBR deficit and tentative bytes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A GBR channel (GBR not zero) is owed its GBR in each slot. The slot step adds
the GBR to the deficit, and each TENT charges its allocated bytes against it.
The deficit is charged when bytes are allocated, not when they are
acknowledged, because each round of the slot would otherwise offer the same
bytes again. Unmet GBR carries into the next slot, up to the saturation of
the field at 2^20 - 1.

Tentative bytes are the bytes allocated in the current slot. Each TENT adds
to them, and the slot step clears them at the first visit of each slot. They
count against the MBR only. Because they are cleared every slot, a block whose
acknowledgement is lost holds the channel back for the rest of that slot at
most.

Eligible bytes
^^^^^^^^^^^^^^

Eligible bytes are the buffered bytes, capped by the MBR less the tentative
bytes and, for a GBR channel, by the deficit (interface specification,
section Outputs of ACK and TENT). Buffered bytes are those not yet allocated.
An allocation shrinks them, and it is not counted twice.

For example, a non-GBR channel has an MBR of 4,000 bytes and 50,000 bytes
buffered. An ACK at the start of a slot gives eligible bytes of 4,000. When
the allocator grants them, the TENT of 4,000 bytes sets the tentative bytes
to 4,000. Its ALLOC and all later ones in that slot then offer 0 bytes. At
the first visit of the next slot the tentative bytes are cleared and 4,000
bytes are offered again. A GBR channel with a GBR of 3,000 bytes and the same
MBR is offered at most 3,000 bytes in its first slot, and after a TENT of
2,000 bytes at most 1,000 for the rest of that slot.

Weights
^^^^^^^

Each of the SUBBANDS lanes turns the CQI of its subband into a weight. The
rate of a CQI is the spectral efficiency of the 4-bit CQI table 1 of
3GPP TS 38.214, *Physical layer procedures for data*, section 5.2.2.1, times
1,024. The lane takes the base-2 logarithm of the rate, subtracts the
logarithm of the averaged rate of the channel and adds the boost. The weight
is thus the proportional-fair metric in the log domain, at 32 steps per
octave. The RATE and MANT tables and the formula are given in the interface
specification (section Outputs of ACK and TENT).

The constant 1120 is 35 x 32. The logarithm of the largest averaged rate is
1,119, and every non-zero CQI gets a weight of at least 1. CQI 0, with its
weight of 0, always loses. The largest weight is 399 + 1,120 + 255 = 1,774,
which fits the 11-bit field.

For example, a channel whose averaged rate is 10,000 bytes per slot has a raw
field of 327,680,000 and a logarithm of 904. On a subband with CQI 9
(rate 2,464, logarithm 360) its weight is 360 + 1,120 - 904 = 576. A channel
served 2,000 bytes per slot (logarithm 831) gets 649 on the same subband. The
difference of 73 is about 32 log2(5).

The RATE, MANT and CQI tables are constant case statements. A formal front end
can infer such a statement as a ROM and represent it wrongly in the solver, as
the discussion *Formal verification of state machine with SymbiYosys not
giving expected results* shows. The equivalence proofs therefore map such
ROMs to logic before the proof.

Boost
^^^^^

The boost raises the weight of a channel whose head-of-line delay approaches
or passes its delay budget. The delay ratio is taken in the log domain,
``r = lg(d) - lg(b)``, and looked up on an eight-point step curve that the
top writes to all slices (interface specification, sections Outputs of ACK
and TENT, and Curve writes). The boost is that of the highest point whose
threshold r reaches. The curve is normally written with thresholds rising
with the point index, and points above the last one in use repeat it. A zero
budget gives no boost.

For example, a delay of 40 us against a budget of 20 us gives
r = 170 - 138 = 32, one octave over the budget. With thresholds -32, 0, 16,
32, 48, 64, 96 and 128 and boosts 8, 16, 32, 64, 96, 128, 192 and 255, point 3
applies and the boost is 64. The weight rises by two octaves, as if the
channel had been served a quarter of its averaged rate.

Top-two select
^^^^^^^^^^^^^^

The output record carries the best subband and the second best, with their
weights. Ties go to the lower subband. T1 splits the lanes into groups of two or
three (three groups of three at SUBBANDS = 9) and registers the order of the
lanes within each group, and T2 merges the groups' best and second best,
preferring the lower group on a tie. When all
CQIs are 0 the best subband is 0 and the second is 1, both with weight 0.

Statistics and counters
-----------------------

Each ACK and TENT gives an st event in the same cycle as its ALLOC. The event
carries the priority of the channel as its class, the acked bytes of an ACK
(zero for a TENT) and the late bit. The late bit is set when the head-of-line
delay of the record exceeds a non-zero budget.

The strip holds a 48-bit served-byte counter and a 32-bit violation counter
for each slice and each of the eight classes. The st bus takes one cycle from
any slice to the strip. In the 1.2 GHz grade a register stage makes it two
cycles (section `Faster grade at 1.2 GHz`_). A counter is read and cleared by
one gcfg read (interface specification, sections Counters and Global
configuration). The read returns the value from before the cycle in which the
clear takes effect, and the counter restarts from the increment of that
cycle. Under full traffic
the sum of the reads then equals the sum of the events. The counters saturate
at all ones instead of wrapping. At one violation in each cycle a violation
counter would wrap after 3.9 s.

Clear sweep
-----------

Both memories come out of reset cleared. In each cycle in which the slice
samples core_rst high it writes zeros to one address of all eight banks and
all four QoS macros in parallel. The address comes from an 8-bit counter that
has no reset and counts in each cycle, and the banks use its low seven bits.
Any 256 consecutive reset cycles therefore clear all channels, wherever the
counter starts, and a reset from a random state is as good as one from a
known state.

Resets
------

A reset of one clock domain alone leaves the other domain running, and no
port accepts a transfer while the logic behind it is in reset. The cycles in
which transfers are dropped and accepted are given in the interface
specification (section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - core_rst (slice)
     - the pipeline, memories, epoch and curve of the slice
     - 256 core_clk cycles
   * - core_rst_n (top)
     - the slices, the counters, the curve and the gcfg logic
     - 272 core_clk cycles, with core_clk running
   * - tmg_rst_n (top)
     - the slot toggle and the tmg_clk logic
     - 8 tmg_clk cycles, with both clocks running

Core reset
^^^^^^^^^^

core_rst_n passes a two-flop reset synchronizer, and the synchronized reset is
distributed through three registers of equal depth to each slice and to the
strip. They are one shared register, one register per destination, and the
register at the core_rst port of each slice, which the strip matches with a
register of its own. The whole core therefore leaves reset in one cycle. The
minimum length is the clear sweep of 256 cycles, plus 2 cycles for the
synchronizer and 3 for the distribution registers, plus a margin of 11 cycles,
272 cycles in all. The margin also covers an assertion that comes late in a
cycle.

A core reset alone does not touch the tmg_clk logic. The edge detector that
turns the synchronized toggle into bc_slot keeps its reference equal to the
synchronized toggle during the reset, instead of resetting it to zero. A
toggle that an earlier strobe left set then does not become a slot pulse when
the reset ends. A strobe that reaches the core side during a core reset is
lost, and the epoch restarts at 1 in any case.

tmg reset
^^^^^^^^^

tmg_rst_n also passes a two-flop reset synchronizer. Its undelayed copy
crosses to core_clk through a two-flop synchronizer and masks the edge
detector while it is set. The toggle is cleared by a copy of the reset that
rises two tmg_clk cycles after the undelayed copy and falls one cycle after
it.

The mask cannot race the toggle into a false slot. Both cross in identical
two-flop synchronizers, whose outputs can differ in timing by one core_clk
cycle. At assertion, the source of the mask changes two tmg_clk cycles
(8.1 ns, about nine core_clk cycles) before the toggle can move, and the mask
is up first. Under the mask the reference of the edge detector follows the
cleared toggle. At release, the mask drops within three core_clk cycles while
the toggle is still held. When the mask is down the reference already equals
the toggle, and no edge is seen. A strobe sampled after the release moves the
toggle as usual.

The toggle is cleared at the third tmg_clk edge of the reset, and its change
reaches the core side within three core_clk cycles, which is less than one
tmg_clk cycle. Four tmg_clk cycles are therefore enough, and the minimum of 8
doubles that. A tmg reset alone does not touch the core_clk logic, and the
epoch keeps its value.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty, setup and hold
   * - core_clk
     - func
     - 909 ps
     - 25 ps and 8 ps
   * - tmg_clk
     - func
     - 4.069 ns (245.76 MHz), asynchronous to core_clk
     - 25 ps and 8 ps
   * - both
     - shift
     - 10 ns, with scan_en at 1
     - 25 ps and 8 ps

Setup is timed at SS with maximum RC, and hold at SS and at FF, with 5% OCV
and a 10% derate on the SRAM macros, whose views are typical only.

core_clk enters the top on the west edge, in the channel between slices 3 and
4. The clock tree of the top is a binary tree folded into one dimension,
rooted at the middle of that channel, with equal wire to the clock pin of each
slice and to the south strip. Its longest branch, to the strip, is about
500 um of M7, and the other branches are matched to it. The branch to the
strip is delayed further by the insertion delay of the slice, taken from the
timing view of the slice. The registers in the slices and those in the strip
then share one arrival.

The port budgets of the top count from the mean arrival at the registers of
the strip, since sign-off leaves hardened blocks out of that mean. This is
also the arrival at the port registers of the slices. Each port register, in
the slices as well as in the strip, must lie within 5% of the period (45 ps)
of that mean at every corner. Inside each slice the tree balances the flops
with the clock pins of the 20 macros.

tmg_clk clocks only the slot toggle, the tmg reset synchronizer and the
delayed reset copies. Its tree stays inside the strip.

Floorplan
---------

Slice
^^^^^

The slice core is sized as (cell area + macro area) / 0.56, with the cell
area as reported at the first global placement.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bank macros
     - 16 x 8.36 x 33.6 um = 4,494 um2
   * - QoS macros
     - 4 x 16.72 x 84.0 um = 5,618 um2
   * - cells, as placed
     - about 1,450 um2 (7,824 cells synthesized, with scan, ties and buffers)
   * - core
     - (1,450 + 10,112) / 0.56 = 20,600 um2
   * - outline at 2:1
     - 203.0 x 101.5 um (376 rows of 3,760 sites)

The outline follows the measured cell area, and is fixed at RTL freeze. With
the smaller core the QoS macros take about 75 um of the width, the banks
about 100 um, and the region east of the banks is only about 26 um wide, so
the output assembly sits in the band between the bank rows.

The data flows west to east. The fb registers and the address drivers sit on
the west edge. The four QoS macros stand next to them as two facing pairs,
pins towards each other and centred north to south, and take about 80 um
with their pin channels. The sixteen bank macros take the next 95 um or so in
two rows along the north and south edges, four facing pairs to a row. The
read data pins of the register file lie at the low end of its pin edge, and
the south row is mirrored (MX or R180) to bring them next to the band between
the rows. The operand select and the update sit in that band at the centroid
of the banks, which keeps the longest read wire to about 80 um. The lanes
spread east along the band and the pair channels, and the top-two select, the
output assembly and the al registers take the last 50 um or so. No macro is
rotated by 90 degrees, because the M4 pins of the macros must stay
horizontal.

Top
^^^

The top die is as wide as a slice plus a few microns, and about 1,000 um tall.
From south to north it holds the strip, about 30 um tall, then slices 0 to 7,
all in R0, with plain channels of 8 um between them (the limit is 10 um). At
about 0.125 um2 a cell, the 20,000 cells of the strip fill about 37% of it,
which leaves room for the repeaters, the pin buffers and the delayed clock
branch. The channels carry the clock tree and the repeaters of the bc and st
buses. Those buses run north to south on M7 over the slices, up to about
900 um from the strip to slice 7, and take one cycle between the strip and
any slice. The slices route on M1 to M6 and the top on M1 to M7.

Power grid
----------

The grid of the slice has M1 and M2 rails, M5 straps across the M4 supply
pins of the macros, and M6 straps, which are the supply pins of the slice.
The top adds M7 straps over the whole die, 3.6 um apart, which land on the
M6 straps of each slice and on the grid of the strip. At 10.8 um the straps
over a bank accessed in every cycle, in all slices at once, dropped up to
2.5%, so the pitch is a third of that.

Static IR drop is limited to 2.5% per rail. The drops of the two levels add,
and the limit is shared as 1.5% in the slice and 1.0% at the top. The run of
the slice is fed at the crossings of the M7 straps of the top with its M6
straps. The run of the top is fed at the crossings of the M8 straps of the
SoC with its M7 straps, at the pitch that the integration notes state.
Feeding whole straps would hide the drop along them.

The requirements take 2.5 mW for each active SRAM. The SRAM views of the kit
charge 1.345 pJ for each edge at a clock pin, which is about 3 mW for a pin
clocked in each cycle at 1.1 GHz. Each macro clock pin (rclk and wclk of a
bank macro, clk of a QoS macro) is therefore gated by the access enable of
that macro. A record then clocks about five of the 36 macro clock pins of the
slice, about 15 mW a slice instead of 107 mW ungated, and each active SRAM
still counts for more than 2.5 mW. These SRAM figures are estimates, because
they rest on the typical-only views of the macros. The grids are sized from
the power figure of sign-off, which uses this model.

The workload run spreads the records over all banks and charges each bank
macro only one cycle in eight. A stream that stays in one bank clocks the two
macros of that bank in each cycle. The bank_hot run therefore visits the
eight banks in turn, each for four sweeps of its 128 channels, so that the
two macros of one bank and one QoS macro are clocked in each cycle. Each
bank's window of that run gives one more static IR run of the slice
(``signoff/qau_slice_bankN.toml``), held to the same limits. The slices are
alike, so the top's run, which reads each slice's power from its abstract,
does not change with the bank, and ``make ir-sum`` adds the top's drop to
that of every slice run.

A core reset clears the memories with a sweep that writes all 16 bank macros
and all 4 QoS macros in each cycle, for as long as core_rst_n is low, and an
SoC may hold the unit in reset for a long time (through boot, for example).
The opening reset of the bank_hot run, 300 cycles with the sweep running,
therefore gives one more static IR run of the slice
(``signoff/qau_slice_reset.toml``), held to the same limits. Its current is
spread over all the macros of the slice, and ``make ir-straps`` places it
under every slice at once.

Port budgets
------------

The budgets of the top come from the neighbours. The aggregator abuts the
west edge, and the allocation engine sits across a channel to the east. The
budgets of the slice add the port buffer and wire of the top, at most 40 ps,
since a BUFx2 at SS with the derate takes 23 to 35 ps before any wire.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - derivation
   * - top fb and gcfg inputs
     - 360 ps before the mean arrival, minimum 0
     - the output of the aggregator
   * - top al and gcfg outputs
     - 410 ps after the mean arrival, minimum 0
     - the channel and the input of the allocation engine
   * - slice fb input
     - 400 ps
     - 360 ps and the buffer and wire of the top
   * - slice al output
     - 450 ps
     - 410 ps and the buffer and wire of the top
   * - slice bc and core_rst inputs, st outputs
     - 500 ps, about 55% of the period
     - up to 900 um of repeated M7, about 420 ps, and a strip register
   * - all ports in shift mode
     - 30% of the 10 ns period
     - the tester

Margins of the flow
-------------------

The layout tool repairs timing on its own extraction, and sign-off extracts
the same routes with the same RC rules and via resistances. The two differ in
where they put the coupling capacitance of a straight wire. The layout tool
spreads it along the wire, in pieces of 50 ohm or less. Sign-off's extractor
puts the coupling of each straight wire at its far end, so its wire delay is
longer by about R x Cc / 2 and never shorter. This matters on the top's st
buses. Each of their repeater stages is one M7 run of about 110 um, 1,330 to
1,410 ohm, beside other bits of the same bus, with up to 27 fF of coupling.
One such stage reads 23 ps in the layout tool and 43 ps at sign-off. Over a
path of three stages and the wire into the strip, sign-off reads up to 44 ps
less slack (run X1).

The final stage of each level therefore extracts with sign-off's extractor,
so that its reports and the SPEF of the hand-off agree with sign-off. On the
top's final layout the flow reports setup +19.3 ps and hold +7.2 ps, and
sign-off +19.4 ps and +7.2 ps (runs T16 and T17). The repair before it still reads its own extraction, so
the margins of the repair on routes are derived from the largest difference
seen.

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - derivation
   * - top setup, repair on routes
     - 50 ps
     - 44.4 ps, the largest difference on an st path (run X1), and 5 ps
   * - slice input hold, repair on global and extracted routes
     - 32 ps more than elsewhere
     - 18 ps for derates without a common clock path at the top, 3 ps for
       the fast corner read with both corners loaded, 6 ps for sign-off's
       later clock at a slice pin (runs T12 and T13), and 5 ps
   * - hold elsewhere, repair on global routes
     - 5 ps
     - the hold uncertainty of 8 ps already covers the clock
   * - flat hold at FF, the project's flat timing
     - at least 5 ps
     - hold inside a block reads a few ps worse flat than alone

Vt
--

Flops, clock buffers and most logic use LVT. SLVT is used only where timing
needs it, and on at most 28% of the cells. RVT is used where timing allows.

Design for test
---------------

The design is fully scanned. Scan bits 4K to 4K + 3 of the top belong to
slice K, which has four chains. The logic of the top has four chains on
core_clk (bits 32 to 35) and one on tmg_clk (bit 36). Chains are stitched by
location after the first global placement. Each flop is a scan flop except
the synchronizer and reset-synchronizer flops below, all in the strip.

.. list-table::
   :header-rows: 1

   * - flops
     - domain
     - reason for leaving them out
   * - core reset synchronizer, 2
     - core_clk
     - they need an asynchronous reset, which the scan flop of the kit
       lacks, and test_mode bypasses them
   * - tmg reset synchronizer, 2
     - tmg_clk
     - as above
   * - slot toggle synchronizer, 2
     - core_clk
     - the first flop samples an asynchronous signal, and the crossing check
       expects the two flops with nothing between them
   * - tmg reset mask synchronizer, 2
     - core_clk
     - as above

The scan flop of ASAP7 has no asynchronous reset. All resets behind the
synchronizers are synchronous, and only control state is reset. The clock
gates (``qau_clock_gate``, on the ICG of the kit) take scan_en as their test
enable. They gate the wide registers of each pipeline stage by its valid, the
curve registers, the counters and each macro clock pin. test_mode bypasses
both reset synchronizers. scan_en has a buffer tree of its own.

The flow times and repairs with one SDC in which scan_en and test_mode are
free. With its test enable held at 1 an ICG passes no edge in the timer, and
the registers behind it would get no hold repair in shift. Only the modes of
sign-off hold the two pins by case analysis, at 0 in func and at 1 in shift.

RTL freeze
----------

The RTL is frozen at commit ``cd07d5c``: the files of ``rtl/`` and the SRAM
models of ``sram/`` as they stand there, with SUBBANDS at 9. The outlines
below are fixed with it. From here on an RTL change needs a reason from a
report, a review or a failing test, which its commit names.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization at the first placement
   * - ``qau_slice``
     - 205.2 x 103.68 um, 21,275 um2
     - 203.04 x 101.52 um
     - 56.1% (report_design_area at global placement, run P1)
   * - ``qau_top``
     - 213.84 x 928.8 um, 198,615 um2
     - 209.52 x 924.48 um
     - 90% of the core with the slices, 43.2% of the area left to cells
       (global placement, run T3)

The top is 4.32 um wider than at its first placement (run T1), for the two
columns of port buffers beside the slices.

Readiness for the ECOs
----------------------

Two functional ECOs follow netlist freeze. Pins, SRAMs and the clock tree are
then frozen, and each ECO adds at most 150 cells and moves at most 400 placed
cells per partition. New flops join existing clock leaves and scan chains.
Each ECO runs as a script on the routed database, is proved equivalent to the
changed RTL and is signed off again against the same limits.

ECO 1 rounds the decay term of the averaged-rate update half up instead of
truncating it. For s of 1 or more, ``avg >> s`` becomes
``(avg >> s) + avg[s - 1]``, and for s = 0 the term is unchanged. The extra
bit enters the existing subtraction as a borrow, inside the U loop. This is
why that loop keeps about 10% of the period spare.

ECO 2 adds a sticky delay-budget violation flag to each slice. The existing
violation compare sets it, through the late bit of the st event of an ACK or
TENT. A QOS_RD reads it in bit 0 of the QOS_RSP spare bits and clears it. The
flag takes the late bit in the cycle after the st event, and the QOS_RSP takes
the flag at E. When a violation and a clearing read meet in one cycle, the set
wins, so no violation is lost, and the read returns the value of the flag from
before that cycle. For a QOS_RD sampled at edge n, the response thus reports
whether an ACK or TENT sampled at edge n - 2 or earlier had a violation that
no earlier QOS_RD reported. A violation of the record sampled at edge n - 1
stays in the flag for the next read. The flag is zero after a core reset. In
the base design bit 0 reads as zero, like the other spare bits.

Sizing
------

SUBBANDS sets the number of weight lanes. It is 9, and values from 2 to 9 are
accepted. The top-two select needs at least two lanes, and nine 4-bit CQI
fields fill the 36 bits of the CSI record and of the state word. All record
formats fit their 80 bits at SUBBANDS = 9. SUBBANDS is set in the package,
because a hardened block takes no parameter override. The plan sized the slice at 36,000 cells. The first synthesis, at
SUBBANDS = 8, gave 7,753 cells (2,100 of them registers), and each lane adds
only about 70 cells, because a lane is two small case tables, one adder and
its share of the top-two select. SUBBANDS was therefore set to 9, the end of
its range, which gives 7,824 cells. The slice is still far below the
estimate. Most of the plan's figure would have had to come from the state
and QoS words, which sit in the SRAMs and not in cells, so the planned size
is corrected to about 7,800 cells a slice. The function is neither padded
nor cut to reach the old figure. The strip synthesizes to about 22,000 cells,
close to its estimate of 20,000, because its 128 counters are registers.

Faster grade at 1.2 GHz
-----------------------

The 1.2 GHz grade is the unit for a faster SoC, with core_clk at 833 ps. Its
function is that of the eco2 revision, the base design with both ECOs, and it
drops into the same SoC floorplan. The outlines, macros, pin sides, routing
layers, channels and grid are those of release 1.0, and so are the port
budgets in picoseconds (360 ps in and 410 ps out at the top, and in the slice
400 ps for fb, 450 ps for al and 500 ps for bc, st and core_rst), the IR split
(1.5% in the slice and 1.0% at the top, 2.5% in all), the M8 feed pitch of
30 um and the limit of 28% SLVT. tmg_clk and the shift mode at 10 ns are
unchanged. The grade is laid out anew from synthesis as two more levels,
``qau_slice_1g2`` and ``qau_top_1g2``, with the flow scripts of the base and
the top's own settings in ``flow/top/settings_1g2.tcl``.

Every port shows the same cycles as in eco2. A record takes 10 cycles in a
slice and from pin to pin, a round of 1,024 records takes 1,034 cycles, a gcfg
read is answered in the cycle launched by the third edge after it, and the
counters, curve writes and slot strobe keep the timing of the interface
specification. A 125 us slot now holds 125,000 / (1,034 x 0.833), about 145
rounds.

Budgets at 833 ps
^^^^^^^^^^^^^^^^^

Setup is timed against the period less the 25 ps uncertainty, 808 ps. The
budgets outside each level keep their picoseconds, so the share inside a level
shrinks.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - path or figure
     - at 833 ps
     - derivation
   * - top gcfg inputs and outputs, inside the top
     - 448 and 398 ps
     - 833 - 360 - 25 and 833 - 410 - 25
   * - slice fb input and al output, inside the slice
     - 408 and 358 ps
     - 833 - 400 - 25 and 833 - 450 - 25
   * - slice bc and core_rst inputs and st outputs, inside the slice
     - 308 ps
     - 833 - 500 - 25. The st outputs use about 241 ps of it.
   * - st bus from slice 6 or 7 to the strip in one cycle
     - about -57 ps
     - The slice's port registers are clocked at the mean arrival, about
       389 ps, and the event leaves the slice pin at about 630 ps. One M7
       span of 11 repeaters takes about 613 ps with no logic, to 1,243 ps,
       and the strip register needs it by 833 + 389 - 25 - 10 (setup) =
       1,187 ps. A stage about halfway gives each half a cycle of its own
       for about 300 ps of wire.
   * - bc bus to slice 7
     - 57 ps lost to the gated launch
     - bc_data and bc_index were launched behind u_bc_gate at about 447 ps,
       57 ps after the strip's mean arrival of about 390 ps. From +30.6 ps
       at 909 ps, bc_data would have about -45 ps at 833 ps. A launch on the
       ungated clock wins the 57 ps back.
   * - scan_en in the slice's flow
     - 7,000 ps
     - 10 ns of the shift period less the 30% port budget
   * - IR along the top's M7 straps
     - about 0.94% of 1.0%
     - Power rises by 909 / 833, about 9%, and the 0.97% of release 1.0
       with straps 3.6 um apart becomes about 1.06%. At 3.2 um the straps
       have 12.5% more conductance, which gives about 0.94%.
   * - IR of the slice's worst bank, and the sum of both levels
     - about 1.21% of 1.5%, about 2.2% of 2.5%
     - 1.11% of release 1.0 with 9% more power, and at most 1.21% + 0.94%
   * - hold
     - 5 ps floor, 41.7 ps window
     - Flat hold at FF keeps its 5 ps floor, and each port register lies
       within 5% of 833 ps of the mean arrival.

Changes and their reasons
^^^^^^^^^^^^^^^^^^^^^^^^^

We first synthesized the eco2 RTL at 833 ps, laid it out in the base flow and
timed both levels with sign-off (run G0). Each change answers a line of that
run's reports or a finding of the grade's design review (findings 18 to 22).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - One register stage on every st bit of each slice
       (``qau_st_stage``), with the counters read and cleared one edge
       later
     - Sign-off of G0 failed setup by -60.8 ps from g_slice[7] st_class[2]
       to g_counters[7].u_counters.event_class[2], with 6 endpoints
       failing. Repeater Vt cannot win this back, since the M7 RC alone
       takes 21 to 43 ps a stage.
   * - bc_index and bc_data launched from registers with an enable on the
       ungated clock, and u_bc_gate removed
     - G0 passed bc_index[0] to g_slice[7] by only +2.7 ps, launched behind
       u_bc_gate, which costs about 57 ps of the bus.
   * - The top's M7 straps 3.2 um apart instead of 3.6 um, set in the
       grade's top settings before the buses are placed and timed
     - Finding 21. The straps are already at M7's widest, 0.544 um, and the
       M8 feed pitch belongs to the SoC. Denser straps take bus tracks.
   * - scan_en bounded by the shift budget, 7,000 ps, in the slice's flow
       SDC, as in the top's
     - Finding 22. At 500 ps from the south edge it reads about -71 ps at
       833 ps, and the flow would repair a path that only switches at
       10 ns. Sign-off's modes are unchanged.

The layout of the grade settled in six more runs of the top (G1 to G6,
``runs/README.rst``), each of which answered a failing line of the one
before.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - layout measure
     - reason
   * - The stage of slice k stands in channel min((k - 1) / 2, 1), where
       channel c lies between slices c and c + 1, in place of that
       channel's repeater. Slices 1 and 2 put their stages in channel 0 and
       slices 3 to 7 in channel 1. The bus of slice 0 crosses no channel,
       and its stage is placed in the strip.
     - In G2 the stages stood halfway along each bus, up to channel 3, on
       the strip's tree, and the tree's branches that far north made the
       whole strip 40 ps later than the slices' registers, 43.5 ps off
       against the window of 41.7 ps. From channel 1 the half from slice 7
       still has more than 100 ps to spare.
   * - The stages hang on a clock leaf of their own beside the strip's leaf,
       on the same node, and the tree builder takes it up to the channels.
     - On the strip's tree, even the stages of channel 1 left the slices'
       registers up to 20 ps early against the strip's mean at FF, which
       the al outputs' hold paid for, 0.5 ps on sign-off's parasitics in
       G5. On a leaf of their own, whose tree reaches the channels, they
       are clocked about when the strip is (491 ps against the strip's mean
       of 459 ps at SS in G6), and the strip's own tree is as in the base.
   * - The gate of stage_valid's reset stands beside the stage in front of
       it, and the inverter that synthesis puts behind the QN of the flop
       stands beside it behind.
     - Left to the placer, the inverter behind slice 7's stage went into the
       port column beside slice 1, and its wire there ended as the one
       router violation of G3.
   * - bc_index, bc_data, bc_valid, bc_slot and the slice resets launch
       from a clock leaf of their own beside the strip's leaf, on the same
       node, about 115 ps ahead of the strip's registers (354 ps against
       470 ps at SS in G4).
     - On the 3.2 um grid the bus to slice 7 takes about 540 ps. Launched
       on the strip's tree at 463 ps, bc_index[1] to slice 7 missed by
       78 ps in G1.
   * - The bus repeaters are SLVT (BUFx8_ASAP7_75t_SL).
     - With LVT repeaters of 56 to 70 ps a stage, bc_index[0] to slice 7
       passed by 6.0 ps on sign-off's parasitics in G3, and by 24.1 ps with
       SLVT in G4.
   * - Hold is repaired to 8 ps at the top, against 5 ps in the base.
     - Hold at FF read 4.1 ps on sign-off's parasitics at a margin of 5 ps
       in G3, under the 5 ps floor of the flat timing.
   * - The flow's constraints give the core_clk inputs a minimum input
       delay of -5 ps, so that their hold is repaired against a launch 5 ps
       earlier. Sign-off's constraints keep 0.
     - The port budgets count from the register nearest the mean clock
       arrival. Sign-off takes it over all three corners, and at FF it
       stood 3.8 ps ahead of the one that the fast corner alone gives
       (252.4 against 256.2 ps for scan_in[34] in G7). Repaired to 8 ps in
       the flow, scan_in[34] read 4.4 ps in sign-off and 3.9 ps flat, under
       the 5 ps floor. The timing views ignore input delays, so they do not
       change.
   * - While the top's nets are routed, an M6 blockage 0.1 um wide runs
       along each slice's east and west edges, and it is removed once they
       are routed.
     - The slice's abstract blocks M1 to M6 over the whole slice, and M6
       keeps 72 nm from a shape that wide. In G9 the router ended two M6
       wires 69 nm east of slice 0, and sign-off's routing check failed on
       both. With the blockage, G10 had no marker.

The top's scan chains take the strip's west half first, then each slice
pitch (112.32 um) in turn from the south, and the strip's east half last, so
that the stage flops do not pull a chain back and forth along the die and a
chain starts and ends near its scan ports.

What stays as in eco2
^^^^^^^^^^^^^^^^^^^^^

The slice's RTL is that of eco2. The review expected the weight path
(finding 18) and the update loop to fail at 833 ps, from their slacks at
909 ps less 76 ps. Synthesized and laid out at 833 ps, the slice closed both
in run G0.

.. list-table::
   :header-rows: 1

   * - path in the slice, run G0
     - slack
   * - weight path, r_ratio[3] to lane[6] l_weight[6], sign-off at SS
     - +62.0 ps
   * - worst setup, at a bc_data input, sign-off at SS
     - +60.8 ps
   * - worst hold, sign-off at FF
     - +7.4 ps
   * - update loop, bypass_o to state_u, flow
     - +62.9 ps

The weight path therefore keeps its stages, and ECO 1's rounding stays as it
is. No report called for an RTL change in the slice, so none was made.

Counter cycles with the st stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the grade the st bus takes two cycles from a slice to the strip. Edge n
samples a record at the fb pins, and the slice's st port registers launch its
event at n + 10 as before. Edge m samples a gcfg read.

.. list-table::
   :header-rows: 1

   * - registers
     - eco2
     - grade
   * - g_slice[k].u_st_stage.stage_*
     - none
     - n + 11
   * - strip capture (event_*) and counter update
     - n + 11 and n + 12
     - n + 12 and n + 13
   * - counter sampled and cleared
     - m + 1, into the read stage
     - m + 2, into response_data
   * - gcfg_rvalid, gcfg_rdata
     - m + 3
     - m + 3

A read returns the increments up to the edge before its clear, and the
counter restarts from the increment of the clear edge (interface
specification, section Counters). In eco2 the clear is at m + 1, so a read
holds the events of records with n + 12 <= m. In the grade it is at m + 2,
and a read holds those with n + 13 <= m + 1. Both mean n <= m - 12, and in
both the event of record m - 11 falls on the clear edge and is the restart
value. A read therefore covers exactly the same records from the same
starting value, and saturates at the same point. Of two reads of one counter
at m and m + 1, for example, the second returns record m - 11 alone in both.

The read stage at m + 1 now holds the decoded address instead of the data,
so there are still three registers from request to pin, and gcfg_rdata leaves
in the cycle launched by m + 3 (interface specification, section Global
configuration). A curve read now samples its point at m + 2. A point could
change at m + 1 only by a write sampled at m, which cannot be, since the
request sampled at m is the read, or by a reset, which also kills the read.
The value is the same.

Only stage_valid is reset, synchronously by strip_reset, like the strip's
event_valid. Say the slice first samples core_rst high at edge e and the
strip samples strip_reset high at edges e + 1 to r. Each register on the st
path drops an event at an edge where it samples strip_reset (the counter by
clearing), and an event meets these registers at consecutive edges, so in
both designs it counts only if n + 11 > r. The reset of stage_valid matters
for a one-cycle reset with test_mode high, where the slice still launches an
event at edge e (interface specification, section Resets). eco2 drops it at
event_valid and the grade at stage_valid, and without that reset it would
reach event_valid at e + 2, after the reset, and be counted. A read that
survives sees no reset edge from m + 1 to m + 3, and one that a reset kills
dies at the same edge in both.

bc launch
^^^^^^^^^

In eco2 u_bc_gate latched curve_write while core_clk was low and passed the
edge that ends the cycle in which curve_write is high. The grade's bc_index
and bc_data are on core_clk and load only when curve_write is high, at
exactly that edge, and hold at every other edge. The slice pins therefore see
the same value in every cycle, including the unknown value before the first
write, since neither design resets these registers. bc_valid and bc_slot were
never gated, so the windows of the interface specification (sections Curve
writes and Slot strobe at the top) hold as before. In shift the gate passed
every edge through its test enable, and the new registers take every edge
anyway.

Test plan
---------

The slice and the top are tested by self-checking testbenches, written from
the interface specification and compared with the reference model. Each run
checks each output record against the fixed latency and prints the largest
latency seen. The workload runs also print the cycles of a round of 1,024
back-to-back ACK and TENT records, one a channel.

Each top run has one vector set for every core_clk period that the unit is
built for, 909 ps and 833 ps, written by one generator. A strobe takes a fixed
time on the tmg_clk side, so at a shorter period its window spans more core_clk
edges. The 833 ps set sends every record, request, reset and strobe of the
909 ps set in the same order, and only their edges move. The edges that a
window gains carry probe records, which show when the top-up lands. The end
word of a set's stimulus holds its period (zero stands for 909 ps), and the
bench stops when it runs at another period or finds no set for its own.

.. list-table::
   :header-rows: 1

   * - bench
     - run
     - what it covers
   * - slice
     - workload
     - Sustained full-rate traffic in rounds, with CSI and QoS writes mixed
       in. It measures the latency and the round cycles and gives the
       activity for power.
   * - slice
     - hazards
     - Records for one channel at distances 1 to 4 and more, for each pair
       of types, including a CSI between ACKs and a new-bearer QOS_WR back to
       back with an ACK.
   * - slice
     - fields
     - Field limits and formats, such as an ACK of 2^20 - 1 bytes at shift 0,
       small ACKs at shift 15 from zero, saturation and floors, the wrap and
       the alias of the epoch, reserved types, CQI 0, ties and the ends of
       the curve.
   * - slice
     - resets
     - core_rst in mid-traffic at its minimum length, from a random start
       state, and a record in the first cycle after reset.
   * - slice
     - slots
     - Slot strobes with GBR top-up, decay once per visited slot, tentative
       bytes cleared, repeated TENT up to the MBR, a lost block, and the
       first visit after reset.
   * - slice
     - bank_hot
     - Record streams that stay in one bank and one QoS macro, each bank
       in turn, for the static IR runs of one bank at a time.
   * - top
     - workload
     - All eight slices at full rate. It measures the latency and the round
       cycles from pin to pin and gives the activity for power.
   * - top
     - counters
     - Read-and-clear under full traffic, the address map, and three curves
       written to all slices, in which every threshold and boost bit is once
       set and once clear, with records on and just below each threshold.
       Saturation cannot be reached in a short run.
   * - top
     - resets
     - Core and tmg resets at their minimum lengths, alone and together, in
       mid-traffic and from a random start state, and an access in the first
       cycle after each. Short core_rst_n pulses of 1 to 9 cycles, with only
       al_valid judged, and a one-cycle pulse with test_mode high, which
       bypasses the synchronizer.
   * - top
     - slot_crossing
     - tmg_slot at each phase against core_clk, with a tmg reset in each
       cycle of the transfer. The strobe arrives once or is lost.

The mutation check of sign-off runs on both benches. The survivors below are
kept as known weaknesses of the tests, because no input reaches them. In the
slice's draw: the flag that a record
in U writes state, stuck at 1. A record that writes no state (QOS_RD, or a
QOS_WR without the new-bearer bit) carries its channel's current state word
unchanged through U, because forwarding has already given it the youngest
value. The mutant writes that word back, or forwards it at distance 3, which
leaves every bank word and every output as it was. Only the SRAM write pins
and the power differ, which no port shows. Dense QOS_RD and QOS_WR traffic on
one word across all banks, slot strobes and resets at the minimum length did
not expose it.

In the top's draw, three survive. With a slice's st_valid stuck at 1, the
counters see an event in every idle cycle, but its class, bytes and late bit
are zero, so nothing is added. A bit of a lane weight stuck at 1 in the
top-two compare turns A into A + 4, which changes the order only when two
weights of one record differ by 1 to 3. Within one record the lanes share the
average and the boost, so their weights differ by a difference of two rate
logarithms (at least 5) or by at least 233 against a CQI of 0. An inverted
bit in the hold value of a saturated violation counter shows only after
2^32 - 1 events without a clear.

In the grade's top one survives (run G12): the valid of a slice's st stage
stuck at 1. It is the same case one register later, since the slice drives a
zero class, zero bytes and no late bit in every cycle without an event.

In a four-state simulation that starts from unknown values, the clear
sweep's address counter, which has no reset, stays unknown, so the memories
are never cleared and the data outputs can be unknown. The control outputs
(al_valid, st_valid, gcfg_rvalid) are known from the first cycle after reset
has acted. Every two-state start, random or all ones, clears all memories in
256 reset cycles.

Our own checks cover what sign-off does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
   * - scan shift simulation
     - a pattern shifts through each chain of the final netlists of both
       levels, and fails on the slice's with one chain cut
   * - four-state simulation
     - no control output is unknown after reset
   * - flat timing
     - timing across the hierarchy, and each port register within 45 ps of
       the mean arrival
   * - clock levels
     - skew and insertion delay across the levels
   * - Vt mix
     - SLVT on at most 28% of cells
   * - IR sum
     - the sum of the drops of both levels within 2.5% per rail
   * - IR of the top's straps
     - the drop along the top's M7 straps within 1.0%, and with each slice
       run's own drop within 2.5%, with each slice's current at its
       crossings (sign-off charges a hardened slice at one node)
   * - floorplan and scan rules, in CI
     - utilization, aspect ratio, channel widths, keep-outs, pin sides,
       macro orientation, chains and routing layers
