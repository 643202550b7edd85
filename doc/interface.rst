Interface
=========

This is what the QoS rate and delay accounting unit shows at its ports, for
``qau_slice`` and for ``qau_top``. A testbench can be written from it alone.
Every clock named here is sampled on its rising edge. "Edge n" means the
core_clk rising edge at which the slice's port registers capture a record;
later edges are counted from it.

Parameters
----------

``SUBBANDS`` is the number of weight lanes. It is set in ``qau_pkg`` (9,
accepted 2 to 9) and never overridden, since a hardened block takes no
parameter. Every record format below fits 80 bits at ``SUBBANDS = 9``.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - function
   * - core_clk
     - in
     - 1
     - south
     - core clock, 909 ps
   * - core_rst
     - in
     - 1
     - south
     - synchronous reset, active high
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 4
     - west
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - east
     - scan chain outputs, tied low in the RTL
   * - fb_valid
     - in
     - 1
     - west
     - a feedback record is present
   * - fb_data
     - in
     - 80
     - west
     - feedback record
   * - al_valid
     - out
     - 1
     - east
     - an output record is present
   * - al_data
     - out
     - 80
     - east
     - output record, all zero while al_valid is low
   * - bc_valid
     - in
     - 1
     - south
     - curve point write
   * - bc_index
     - in
     - 3
     - south
     - curve point written
   * - bc_data
     - in
     - 18
     - south
     - curve point: threshold in bits 9:0, boost in bits 17:10
   * - bc_slot
     - in
     - 1
     - south
     - one-cycle slot strobe
   * - st_valid
     - out
     - 1
     - south
     - a statistics event (ACK or TENT)
   * - st_class
     - out
     - 3
     - south
     - the channel's priority
   * - st_bytes
     - out
     - 20
     - south
     - acked bytes of an ACK, zero for a TENT
   * - st_late
     - out
     - 1
     - south
     - the record's head-of-line delay exceeds a non-zero budget

st_class, st_bytes and st_late are zero while st_valid is low.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - function
   * - core_clk
     - in
     - 1
     - west, between slices 3 and 4
     - core clock, 909 ps
   * - tmg_clk
     - in
     - 1
     - west, south strip
     - radio timing clock, 245.76 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - west, south strip
     - core reset, asynchronous assertion, active low
   * - tmg_rst_n
     - in
     - 1
     - west, south strip
     - tmg reset, asynchronous assertion, active low
   * - tmg_slot
     - in
     - 1
     - west, south strip
     - slot strobe, a one-cycle pulse on tmg_clk
   * - fbK_valid, fbK_data (K = 0 to 7)
     - in
     - 1, 80
     - west, in slice K's band
     - slice K's feedback records
   * - alK_valid, alK_data (K = 0 to 7)
     - out
     - 1, 80
     - east, in slice K's band
     - slice K's output records
   * - gcfg_valid
     - in
     - 1
     - west, south strip
     - global configuration request
   * - gcfg_write
     - in
     - 1
     - west, south strip
     - 1 for a write, 0 for a read
   * - gcfg_addr
     - in
     - 10
     - west, south strip
     - register address
   * - gcfg_wdata
     - in
     - 64
     - west, south strip
     - write data
   * - gcfg_rvalid
     - out
     - 1
     - east, south strip
     - read response
   * - gcfg_rdata
     - out
     - 64
     - east, south strip
     - read data, zero while gcfg_rvalid is low
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable
   * - test_mode
     - in
     - 1
     - west
     - bypasses both reset synchronizers for test
   * - scan_in
     - in
     - 37
     - west
     - bits 4K to 4K+3 feed slice K, 32 to 35 the top's core_clk chains, 36 its tmg_clk chain
   * - scan_out
     - out
     - 37
     - east
     - as scan_in

The top adds no register on the record path. fbK and alK reach slice K's
ports through buffers only, so the latency from pin to pin equals the slice's.

Input records
-------------

Every record carries its type in bits 79:77 and the channel in bits 76:67.
A bit that no field below uses is ignored.

.. list-table::
   :header-rows: 1

   * - type
     - code
     - fields
   * - ACK
     - 1
     - acked bytes 66:47, buffered bytes 46:23, head-of-line delay 22:7 (us)
   * - TENT
     - 2
     - allocated bytes 66:47, buffered bytes 46:23, head-of-line delay 22:7 (us)
   * - CSI
     - 3
     - CQI of subband i in bits 4i+3:4i, for i = 0 to 8
   * - QOS_WR
     - 4
     - GBR per slot 66:47, MBR per slot 46:27, delay budget 26:11 (us),
       averaging shift 10:7, priority 6:4, new bearer 3
   * - QOS_RD
     - 5
     - none
   * - reserved
     - 0, 6, 7
     - the record is dropped and has no effect

Buffered bytes are the bytes that wait and have not yet been allocated.

Output records
--------------

An ACK or TENT produces an ALLOC record, a QOS_RD a QOS_RSP record. CSI,
QOS_WR and reserved records leave al_valid low in their output cycle.

.. list-table:: ALLOC
   :header-rows: 1

   * - bits
     - field
   * - 79:77
     - type, 1
   * - 76:67
     - channel
   * - 66:64
     - priority
   * - 63:60
     - best subband
   * - 59:49
     - best weight
   * - 48:45
     - second subband
   * - 44:34
     - second weight
   * - 33:14
     - eligible bytes
   * - 13:0
     - spare, zero

.. list-table:: QOS_RSP
   :header-rows: 1

   * - bits
     - field
   * - 79:77
     - type, 5
   * - 76:67
     - channel
   * - 66:47
     - GBR per slot
   * - 46:27
     - MBR per slot
   * - 26:11
     - delay budget
   * - 10:7
     - averaging shift
   * - 6:4
     - priority
   * - 3:0
     - spare, zero

Latency and throughput
----------------------

A record sampled at edge n produces its output record, and its st event, in
the cycle launched by edge n + 10. The latency is the same for every record,
at any load, and there is no back-pressure: the slice takes one record in
every cycle. st_valid rises for every accepted ACK and TENT, in the same
cycle as its ALLOC.

State of a channel
------------------

Each channel has a QoS entry and a state word. Both are zero after reset.

.. list-table:: QoS entry
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - GBR
     - 20
     - guaranteed bytes per slot; zero marks a non-GBR channel
   * - MBR
     - 20
     - maximum bytes per slot
   * - budget
     - 16
     - delay budget in us; zero means no budget
   * - shift
     - 4
     - averaging shift s, 0 to 15
   * - priority
     - 3
     - QoS class, 0 to 7

.. list-table:: State word
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - avg
     - 35
     - averaged served bytes per slot, 20 integer and 15 fraction bits
   * - deficit
     - 20
     - GBR bytes still owed in this slot
   * - tentative
     - 20
     - bytes allocated in this slot and not yet reported as served
   * - cqi
     - 36
     - nine 4-bit CQI fields, subband 0 in the low bits
   * - tag
     - 4
     - the epoch of the slot in which the channel was last visited, 0 when cleared

All arithmetic below is on unsigned integers unless noted. ``sat(x, w)``
limits x to 2^w - 1, and ``floor0(x)`` limits x below at zero.

Slot epoch
^^^^^^^^^^

The slice counts slots in a 4-bit epoch that runs 1, 2, ..., 15, 1, ...
and never takes the value 0, which only a cleared tag holds. Reset sets the
epoch to 1. A bc_slot sampled at edge n advances the epoch for records
sampled at edge n + 1 and later. A record carries the epoch of the cycle in
which it was sampled.

Update
^^^^^^

Records are processed as if one at a time, in the order sampled. ACK, TENT
and CSI records update the channel's state word as follows, with the QoS
entry (g, m, b, s) as it stands after every earlier record.

1. Slot step. If the stored tag differs from the record's epoch:
   ``deficit = sat(deficit + g, 20)``, ``tentative = 0``,
   ``avg = avg - (avg >> s)``, and ``tag = epoch``. The shift truncates.
2. ACK with acked bytes a: ``avg = sat(avg + (a << (15 - s)), 35)``.
3. TENT with allocated bytes t: ``tentative = sat(tentative + t, 20)`` and
   ``deficit = floor0(deficit - t)``.
4. CSI: ``cqi = fb_data[35:0]``.

The average is therefore an exponential average of the bytes served per
slot, with weight 2^-s on the newest slot. It decays once for each slot in
which the channel is visited. Every allocation round visits every channel,
and a slot holds about 130 rounds, so in operation the decay runs once a
slot. A channel that misses whole slots decays, and is topped up, only once
for them. A tag that equals the epoch after exactly fifteen slots without a
visit is taken as the current slot (the alias), which a running round never
allows.

A QOS_WR writes the QoS entry (GBR, MBR, budget, shift and priority). With
the new-bearer bit set it also clears the channel's whole state word,
including the tag and the CQI, so the next visit tops up the deficit at
once. A QOS_RD reads the entry. Neither changes the state word otherwise.

Outputs of ACK and TENT
^^^^^^^^^^^^^^^^^^^^^^^

The ALLOC uses the state word after the record's own update, the QoS entry
and the record's buffered bytes B and delay d.

Eligible bytes::

    cap      = floor0(m - tentative)
    eligible = min(B, cap)            for a non-GBR channel (g = 0)
    eligible = min(B, cap, deficit)   for a GBR channel

The logarithm ``lg(x)`` of an unsigned x is a fixed-point base-2 logarithm
with five fraction bits. For x = 0 it is 0. Otherwise, with p the position
of the leading one and f the four bits below it (zero-filled on the right
when p < 4), ``lg(x) = 32 p + MANT[f]`` with

.. list-table:: MANT
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - MANT
     - 0
     - 3
     - 5
     - 8
     - 10
     - 13
     - 15
     - 17
     - 19
     - 21
     - 22
     - 24
     - 26
     - 27
     - 29
     - 31

MANT[f] is round(32 log2(1 + f/16)). The rate of a CQI is the spectral
efficiency of the 4-bit CQI table 1 of 3GPP TS 38.214 (Physical layer
procedures for data, section 5.2.2.1) times 1024, rounded.

.. list-table:: RATE
   :header-rows: 1

   * - CQI
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - RATE
     - 0
     - 156
     - 240
     - 386
     - 616
     - 898
     - 1204
     - 1512
     - 1960
     - 2464
     - 2796
     - 3402
     - 3996
     - 4632
     - 5238
     - 5688

The boost comes from the delay ratio in the log domain,
``r = lg(d) - lg(b)``, a signed number from -511 to 511. The curve has eight
points, each a signed 10-bit threshold T[k] and an 8-bit boost V[k]. The
boost is V[k] for the highest k with ``r >= T[k]``, or 0 if there is none.
With a zero budget the boost is 0. Reset sets every point to zero.

The weight of subband i (i below SUBBANDS) with CQI c_i is an 11-bit number::

    w_i = 0                                            when c_i = 0
    w_i = lg(RATE[c_i]) + 1120 - lg(avg) + boost       otherwise

Here avg is the raw 35-bit field, so 1120 holds the 15 fraction bits and
keeps w_i positive for every non-zero CQI (its least value is 233). The best subband has the
largest weight and the second the largest among the rest. Ties go to the
lower subband.

The st event of an ACK or TENT carries the priority, the acked bytes of an
ACK (zero for a TENT) and ``late = (b != 0) and (d > b)``.

Requests that meet
------------------

Records for one channel
^^^^^^^^^^^^^^^^^^^^^^^

Every record sees the effect of every earlier record, on its channel and on
any other, whatever the distance between them. This holds for every pair of
record types at distances 1, 2, 3, 4 and more, and for records that cross a
slot strobe. No record waits: the pipeline forwards state between records
that are fewer than four cycles apart.

Curve writes
^^^^^^^^^^^^

A curve write that the top samples at gcfg edge n is used by every record
that a slice samples at edge n + 6 or later, and by none sampled at edge
n - 4 or earlier. For records sampled in between the order is free. At a slice's own ports, a
curve write sampled on bc at edge n is used by every record sampled at edge
n + 2 or later, and by none sampled at edge n - 6 or earlier.

Slot strobe at the top
^^^^^^^^^^^^^^^^^^^^^^

A tmg_slot pulse advances the epoch of every slice in the same core_clk
cycle, at most 10 core_clk cycles after the tmg_clk edge that samples it,
since it crosses an asynchronous boundary. Records sampled in that window
may carry either epoch.

Counters
^^^^^^^^

A read-and-clear of a counter returns its value before the cycle in which
the clear takes effect, and the counter restarts from that cycle's
increment, so no event is lost under traffic.

Global configuration
--------------------

A request is sampled at a core_clk edge with gcfg_valid high. A read (gcfg_write
low) is answered by gcfg_rvalid high, with its data, in the cycle launched by
the third edge after it. A write has no response. One request can be sampled
in every cycle.

.. list-table:: Address map
   :header-rows: 1

   * - address
     - access
     - content
   * - 0x000 + k, k = 0 to 7
     - read, write
     - curve point k: threshold in bits 9:0 (two's complement), boost in bits 17:10
   * - 0x100 + 8 K + c
     - read and clear
     - served bytes of slice K, class c, in bits 47:0
   * - 0x200 + 8 K + c
     - read and clear
     - violations of slice K, class c, in bits 31:0
   * - any other
     - read
     - zero

Bits that the map does not name read as zero, and a write ignores them. A
write to a counter address, or to any address not in the map, is ignored.

A served-byte counter adds the acked bytes of every ACK of its slice and
class. A violation counter adds one for every ACK or TENT whose st_late is
set. Both saturate at all ones and are zero after reset. A curve write goes
to every slice at once, and a read returns the value last written.

Resets
------

Slice
^^^^^

core_rst is sampled like a record. A record sampled at an edge at which
core_rst is also sampled high is dropped, and so is every record in flight:
al_valid and st_valid are low in every cycle launched from the edge after
core_rst is first sampled high until the first record accepted after reset
comes out. An output launched by the edge at which core_rst is first
sampled high still comes out. A record sampled at the first edge at which
core_rst is sampled low is accepted and sees the cleared state. bc_valid and
bc_slot sampled together with core_rst high are ignored.

In every cycle in which core_rst is sampled high the slice writes zeros to
one address of every state bank and every QoS macro, stepping through all
256 addresses in turn from wherever it stands, so any 256 consecutive reset
cycles clear every channel. The epoch returns to 1 and the curve to zero.
core_rst must therefore stay high for at least 256 cycles.

Top
^^^

core_rst_n and tmg_rst_n are asserted asynchronously and released through
two-flop synchronizers. With test_mode high both synchronizers are bypassed,
so a reset is released two edges earlier than stated below and takes effect
at the same edges, and a pulse of one cycle reaches the slices as one reset
cycle.

A core reset clears the slices, the counters and the curve. The
synchronizer asserts at once, so alK_valid and gcfg_rvalid are low in every
cycle launched from the fourth core_clk edge after core_rst_n falls. A record or
gcfg request sampled at the fourth core_clk edge after the edge at which
core_rst_n is first sampled high is accepted, and one sampled at the third
is dropped. core_rst_n must stay low for at least 272 core_clk cycles, with
core_clk running: 256 for the slices' clear sweep, and 16 for the
synchronizer, the three distribution registers and margin. A core reset
alone does not touch the tmg_clk logic and never creates a slot strobe;
a slot strobe that reaches the core side during a core reset is lost.

A tmg reset clears the slot toggle. A tmg_slot pulse sampled at the third
tmg_clk edge after the edge at which tmg_rst_n is first sampled high is
accepted, and one sampled earlier is dropped. tmg_rst_n must stay low for at
least 8 tmg_clk cycles, with both clocks running. A tmg reset alone never
creates a slot strobe and does not touch the core_clk logic. At power-up,
tmg_rst_n must be low when tmg_clk starts, or tmg_clk must run for at least
four cycles before core_rst_n is released, because before its first reset
the tmg_clk logic can send one slot strobe.

Both resets may overlap in any way, and each may start in any cycle of a
slot strobe's transfer between the clocks. The strobe is then either
delivered once or lost, never delivered twice.
