Design review
=============

The architecture of the unit was reviewed before design work, from the
requirements and the architecture alone, by working concrete cases through it
step by step: area and pins against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the hazards of the
pipeline. Its budgets were recomputed, and only faults that could be shown
with a failing case were reported. Findings 1 to 12 come from that review.
Findings 13 to 16 come from a second review of the changed architecture, made
the same way, and finding 17 from reading the routed slice. The fixes of
findings 1 to 16 are part of the specification, and that of 17 is in the
slice's place stage. Findings 18 to 22 come from the review of the 1.2 GHz
grade and have a table of their own below.

The table names the run of the slice or top testbench, or the sign-off item,
that covers each finding. Figures that rest on the typical-only SRAM views are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 3 17 30 7 25 18

   * - no.
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - An ALLOC made from a CSI record has no delay, and its boost is wrong.
     - A late channel gets its boost from an ACK. A CSI for the channel then
       gives an ALLOC with no head-of-line delay, and its weight drops by the
       boost for that round.
     - high
     - A CSI only writes the CQI and gives no output. Only ACK and TENT give
       an ALLOC, from the delay and buffered bytes that they carry, and
       buffered bytes leave the state word.
     - slice: hazards
   * - 2
     - The averaged rate (16 integer and 8 fraction bits) overflows and
       underflows at legal values.
     - An ACK of 70,000 bytes at shift 0 truncates to 4,464, and the channel
       served most gets the top weight. ACKs of 100 bytes at shift 15 never
       move an average of zero.
     - high
     - 35 bits, 20 integer and 15 fraction (the largest shift). The deficit
       and the tentative bytes saturate and floor at zero.
     - slice: fields
   * - 3
     - The caps ignore tentative bytes, and the MBR is granted many times
       over.
     - MBR 4,000 bytes and 50,000 buffered. Twelve rounds each offer 4,000,
       and each TENT only shrinks the buffered bytes. 48,000 bytes are
       granted in one slot.
     - medium
     - Tentative bytes are taken off the cap. Finding 13 later narrowed this
       to the MBR.
     - slice: slots
   * - 4
     - A counter clear loses a coincident increment, and the counters wrap.
     - A clear of slice 2, class 5, in the cycle of a 1,500-byte ACK of that
       class leaves 0, and the bytes are in neither the read nor the count.
       At one violation a cycle a 32-bit counter wraps in 3.9 s.
     - medium
     - One read-and-clear request. It returns the value from before its
       cycle, and the counter restarts from the increment of that cycle. The
       counters saturate.
     - top: counters
   * - 5
     - A reused channel keeps the state of its old bearer.
     - Channel 300 is set up for a new bearer with 6,000 tentative bytes left
       over. The new bearer is offered 0 bytes and inherits the old average
       and deficit.
     - medium
     - A new-bearer bit in QOS_WR clears the state word through the normal
       write and forwarding path.
     - slice: hazards
   * - 6
     - A tmg reset alone can fire a false slot strobe.
     - The toggle clears at the first tmg_clk edge of the reset, and its
       synchronizer can see the change one core_clk edge before the
       synchronizer of the mask does. Each slice then gets a second GBR
       top-up in one slot. Zero-delay RTL simulation never shows it.
     - high
     - The toggle is cleared by a copy of the tmg reset delayed by two
       tmg_clk cycles, and the mask comes from the undelayed copy.
     - top: resets, top: slot_crossing, crossings
   * - 7
     - GBR channels starve after a core reset.
     - The sweep leaves all tags at 0 and the epoch restarts at 0. No channel
       tops up before the first slot strobe, or at all while tmg is held in
       reset.
     - medium
     - The epoch leaves reset at 1, a value that no cleared tag holds.
     - slice: resets, slice: slots, top: resets
   * - 8
     - Case analysis in shift mode hides gated registers from hold repair.
     - With scan_en held at 1 the ICG of the kit passes no edge in the timer.
       Most flops go untimed in shift during repair while sign-off times
       them, and chains stitched across gated and free branches fail hold
       at FF.
     - medium
     - The flow repairs with one SDC that leaves scan_en and test_mode free.
       Only the modes of sign-off hold them.
     - timing: hold/shift/FF
   * - 9
     - SRAM power is two to three times the figure that the grid was to be
       sized for.
     - The views of the kit charge 1.345 pJ at each edge of a clock pin,
       about 3 mW a pin. 36 ungated macro clock pins give about 107 mW a
       slice (an estimate), against 50 mW at 2.5 mW for each of 20 SRAMs.
     - high
     - Each macro clock is gated by the access enable of that macro. An
       active SRAM still counts for more than 2.5 mW, and the grids are sized
       from the power figure of sign-off.
     - power, ir, at both levels
   * - 10
     - The floorplan figures do not hold with R0 and MY only.
     - The read pins of the register file are at the low end of its pin
       edge. A south row in R0 or MY faces them away from the band, and the
       longest read wire is about 80 um, not 60. The three parts of the slice
       are about 80, 95 and 50 um wide.
     - medium
     - The south row is mirrored (MX or R180). Only rotations by 90 degrees
       are forbidden. The widths were restated.
     - timing: setup/func/SS on the A to O cycle, CI floorplan check
   * - 11
     - The port budgets of the slice leave no room for the port buffer of
       the top.
     - A BUFx2 at SS with the derate takes 23 to 35 ps before any wire,
       over the 20 ps that were allowed.
     - medium
     - Slice fb input 400 ps and al output 450 ps, 40 ps over the budgets of
       the top.
     - flat timing, sdc
   * - 12
     - Port registers at the top could lie far from the mean arrival.
     - The mean of the top could count the clock pin of each slice, an
       insertion delay ahead of the registers in the slice. Sign-off leaves
       hardened blocks out of the mean, which is then that of the strip
       registers, aligned with the slice registers by the delayed branch.
     - checked, no fault
     - None needed. The specification states the reference, and the flat
       check covers the port registers inside the slices.
     - clocks, flat timing, clock levels
   * - 13
     - Tentative bytes outlived their slot.
     - Tentative bytes stayed until their ACK and counted against every cap.
       A channel granted its MBR late in a slot started the next slot
       throttled, and a lost block, whose ACK never comes, stopped the
       channel for good.
     - high
     - Tentative bytes are cleared at the first visit of each slot and count
       against the MBR only. The deficit is charged at TENT. Buffered bytes
       are those not yet allocated.
     - slice: slots, slice: hazards
   * - 14
     - Static IR was analysed with SRAM power averaged over all banks.
     - The workload charges each bank macro one cycle in eight. A record
       stream that stays in one bank, which the input allows, clocks its two
       macros in every cycle, eight times the current that the run saw
       there.
     - medium
     - Static IR runs of the slice on each bank's window of the bank_hot
       run, in which the two macros of one bank and one QoS macro are
       clocked in every cycle, alike in all slices, held to the same limits.
     - ir of ``signoff/qau_slice_bank0.toml`` to ``bank7``, and ``make
       ir-sum`` and ``make ir-straps``. The top's M7 straps went from 10.8 to
       3.6 um apart. Worst: 1.12% in the slice and 1.76% with the top's
       straps (run B3).
   * - 15
     - The averaged rate had no time base.
     - Nothing said when the average decays. Decayed at each ACK, it would
       count bytes per ACK. Ten ACKs of 1,000 bytes and one of 10,000 bytes
       serve the same bytes in a slot but give averages ten times apart,
       more than three octaves of weight.
     - high
     - The average is in bytes per slot. It decays once for each visited
       slot, and the acked bytes are added at each ACK.
     - slice: slots, slice: fields
   * - 16
     - The epoch wrapped through 0, the value of a cleared tag.
     - After epoch 15 came 0. A channel cleared by a new-bearer write holds
       tag 0, and in that slot it was taken as visited and got no GBR top-up.
     - medium
     - The epoch counts from 1 to 15 and skips 0. A tag aliases after
       fifteen slots without a visit, which a running round never allows.
     - slice: fields
   * - 17
     - Every constant SRAM pin had a tie cell of its own.
     - A slice held 1,389 tie cells, 1,024 of them on the bank macros' write
       masks, 12% of its placed cells and about 9% of the unit's, on the rows at
       the pin channels that the hold buffers of the pins need.
     - low
     - One tie serves up to 16 pins of a macro within 5 um, on a free row
       beside the pin channel. A slice holds 93 ties.
     - slice sign-off, electrical and placement (run F12)

The first review also worked through these and found them sound: the
forwarding table for distances 1 to 4 with the youngest match winning, the
order of the QoS store, the slot top-up across a strobe, the macro area and
core size, the derated SRAM read of 240 ps and the A to O cycle at about 415
to 450 ps of 909 (both estimates), the update loop with more than 10% spare,
the bc and st buses over about 900 um of repeated M7 at about 420 ps, the
latency with its two wire stages, the record widths at SUBBANDS = 9, the top
die and its pins per edge, hold into the SRAMs at FF, and the cell counts per
level against the machine.

Review of the 1.2 GHz grade
---------------------------

The plan for the 1.2 GHz grade was reviewed in the same way, from the
requirements and the architecture with its section on the grade, against the
budgets at 833 ps and the figures of release 1.0. The specification describes
the grade as built (section Faster grade at 1.2 GHz). Run G0 is the eco2 RTL
synthesized and laid out at 833 ps in the base flow, then timed by sign-off.
The top testbench takes one vector set per core_clk period from the same
generator, so the grade's top is judged at 833 ps with the cases and checks of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 3 17 30 7 25 18

   * - no.
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 18
     - The slice's weight path would fail at 833 ps, and the plan had missed
       it.
     - 54 weight-path endpoints of eco2 lie within 76 ps at sign-off
       (w_delay to r_ratio +52.6 ps, r_ratio to lane 6 +52.8 ps at 909 ps),
       about -23 ps at 833 ps. The A to O cycle that the plan named has more
       than 130 ps spare.
     - high
     - None. The plan was to move the delay log-ratio one stage earlier,
       but the slice synthesized and laid out at 833 ps closed the path
       without it, and the update loop too (run G0). The weight path keeps
       its stages and the slice's RTL is that of eco2.
     - slice sign-off setup at SS of qau_slice_1g2 (run G0 gave +62.0 ps on
       the weight path at 833 ps without the change), and the slice bench on
       the grade
   * - 19
     - The st buses cannot close at 833 ps by repeater Vt.
     - The st_bytes[15] of slice 6 leaves the slice at 630 ps, and 11
       repeaters with M7 take 613 ps with no logic, +19.3 ps at 909 ps and
       about -57 ps at 833 ps. The M7 RC alone takes 21 to 43 ps a stage,
       and the register in front of the adder that the plan proposed
       already exists.
     - high
     - One register stage on every st bit, with the counters read and
       cleared one edge later. A read covers the same records as before and
       gcfg_rdata leaves in the same cycle. Run G0 failed here by -60.8 ps
       (g_slice[7] st_class[2]). The stages stand in channel 0 or 1, since
       stages further north made the whole strip late (run G2), on a clock
       leaf of their own beside the strip's (run G6).
     - sign-off setup of qau_top_1g2 on the st paths, and the top bench at
       833 ps on the grade's RTL and netlists (counters, read-and-clear under
       traffic)
   * - 20
     - The bc buses fail at 833 ps, and the plan named no measure.
     - bc_data to slice 7 has +30.6 ps at 909 ps and -45.4 ps at 833 ps,
       bc_index -34.8 ps, bc_valid -13.4 ps and bc_slot -9.7 ps. bc_data and
       bc_index launch behind u_bc_gate about 57 ps after the strip's mean
       arrival.
     - high
     - bc_index and bc_data load through an enable on the ungated clock, and
       u_bc_gate is removed, which wins back about 57 ps. The slice pins see
       the same value in every cycle. Run G0, still gated, passed bc_index[0]
       to slice 7 by +2.7 ps. On the 3.2 um grid of finding 21 the bus takes
       about 540 ps, so the bc registers and the slice resets also launch
       from a clock leaf of their own, about 115 ps ahead of the strip, and
       the bus repeaters are SLVT (runs G1 to G4).
     - sign-off setup of qau_top_1g2 on the bc paths, and the top bench at
       833 ps on the grade's RTL and netlists
   * - 21
     - The planned fix of the top's IR drop, wider M7 straps or a denser M8
       feed, cannot be built.
     - The strap check reads 0.97%, about 1.06% with 9% more power, over the
       top's share of 1.0%. The M7 straps are already 0.544 um, the widest
       in the kit's width table, and the M8 pitch belongs to the SoC
       floorplan.
     - medium
     - M7 straps 3.2 um apart instead of 3.6 um, 12.5% more conductance for
       about 0.94%, set before the buses are timed on that grid. The M8
       feed pitch stays at 30 um.
     - the strap check and IR sum of the grade, and sign-off ir of
       qau_top_1g2
   * - 22
     - The slice's flow SDC times scan_en at the core period.
     - scan_en has an input delay of 500 ps in the flow, +5.1 ps at
       placement at 909 ps and about -71 ps at 833 ps. The flow would spend
       cells on a path that switches only in shift at 10 ns, or CI would
       fail on it.
     - medium
     - The slice's flow SDC bounds scan_en by the shift budget, 7,000 ps
       (10 ns less the 30% port budget), as the top's does, with its written
       reason. Sign-off's modes still hold it by case analysis.
     - the slice's placed timing and flow gate, and sign-off shift timing
       of qau_slice_1g2

The review of the grade also worked through these and found them sound: the
estimate for the update loop, the latency of 10
cycles and the round of 1,034 cycles, the slice's fb and al shares at 833 ps
(408 and 358 ps), the slice's st share (308 ps against 241 ps used), the SRAM
paths (a macro minimum period of 157 ps, and A to O at +346 ps at placement),
the clock-gate enable of bc_valid in the slice, the strip's counter adds and
clear path, the tmg crossing and the reset lengths, which are counted in
cycles, the port register window (41.7 ps against 20.4 ps), the slice's
worst-bank IR (1.21%), the IR sum (about 2.15%), the SLVT headroom, and the
timing of shift mode at 10 ns.
