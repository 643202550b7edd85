Integration notes
=================

The unit is delivered as one hard block, ``qau_top``, which holds the eight
slices and the south strip. It routes on M1 to M7, and the SoC may route over
it from M8 up. Its function and ports are given in the interface
specification, and its design in the specification.

Hand-off views
--------------

The Makefile builds all views from the checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top with the slices and macros merged in
   * - LEF
     - the abstract, with the signal pins on the west and east edges, the M7
       supply straps as supply pins and obstructions up to M7
   * - Liberty
     - one view per corner, SS (0.63 V, 100 C) and FF, with the insertion
       delay of core_clk and tmg_clk to the port registers
   * - netlist
     - the top and slice netlists, with the SRAM macros as instances
   * - SPEF
     - the parasitics of each level, for timing the unit flat in the SoC
   * - SDC
     - one per mode, func and shift

The timing inside the unit rests on the typical-only views of the SRAM
macros, with a 10% derate. The Liberty figures that include macro paths are
therefore estimates.

Pins and edges
--------------

The pins are listed in the interface specification (section Top ports). The
feedback records fbK enter on the west edge and the output records alK leave
on the east edge, each within the band of slice K. core_clk enters on the
west edge in the channel between slices 3 and 4. The other timing pins, the
gcfg requests, scan_en, test_mode and scan_in are on the west edge, the
timing and gcfg pins at the south strip. The gcfg responses and scan_out are
on the east edge, the gcfg responses at the strip.

Clocks and port budgets
-----------------------

core_clk runs at 909 ps, and tmg_clk at 4.069 ns from the radio timing unit,
asynchronous to it. In scan shift both run at 10 ns. The budgets count from
the mean arrival of core_clk at the port registers, which the Liberty view
gives as insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - fbK, gcfg_valid, gcfg_write, gcfg_addr, gcfg_wdata
     - func
     - input delay 360 ps at most, 0 at least
   * - alK, gcfg_rvalid, gcfg_rdata
     - func
     - output delay 410 ps at most, 0 at least
   * - all ports
     - shift
     - 30% of the period, input and output

The aggregator must abut the west edge, and the allocation engine may sit
across one channel to the east. test_mode must be held low in functional
operation.

Power feed
----------

The M7 straps of the top are fed at their crossings with the M8 straps of the
SoC. The pitch of those crossings is a parameter of the power grid of the
top, to be given by the floorplan of the SoC. Our IR figures assume feed
points at those crossings at a pitch of 30 um. This is an assumption until
the SoC floorplan gives the pitch, and a wider pitch needs a new IR run.

The static drop inside the unit is limited to 2.5% per rail, shared as 1.5%
in the slices and 1.0% at the top. The drop of the SoC grid above the feed
points is not part of it. The SRAM power behind these figures rests on the
typical-only views and is an estimate.

Reset sequencing
----------------

Both resets are asserted asynchronously, active low, and released through
synchronizers inside the unit. They may be asserted and released in any
order and may overlap.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - core_rst_n
     - 272 core_clk cycles, with core_clk running
     - the slices and their memories, the counters and the boost curve
   * - tmg_rst_n
     - 8 tmg_clk cycles, with both clocks running
     - the slot-strobe logic on tmg_clk

No record and no gcfg request is accepted during a core reset, which
includes the time the slices take to clear their memories. The first edge at
which a transfer is accepted is given in the interface specification
(section Resets). A slot strobe that meets either reset is delivered once or
lost, never twice. After a core reset the boost curve is zero and must be
written again.

Sign-off status
---------------

The full sign-off of each level passes (runs F5 and T11 in runs/), and the
static IR runs with one bank and one QoS macro of each slice clocked in every
cycle stay within the shares of both levels (run B3). The results and what is still
open are in runs/ and in the table of the README.
