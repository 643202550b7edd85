Integration notes
=================

The unit is delivered as one hard block, ``qau_top``, which holds the eight
slices and the south strip. It routes on M1 to M7, and the SoC may route over
it from M8 up. Its function and ports are given in the interface
specification, and its design in the specification.

Revisions
---------

We deliver three revisions of the block. The base is the frozen design, and
the two ECO revisions were made on its routed database after netlist freeze.
Pins, outline, SRAM macros, clock tree and every cell and wire of the top are
the same in all three, so one floorplan of the SoC serves them all. The ECOs
change only cells inside the slices.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - what the SoC sees
   * - base
     - the design as frozen
     - the interface specification as written
   * - eco1
     - the decay of the averaged rate rounds half up instead of truncating
       (``eco/eco1.patch``)
     - no change of pins or constraints. The rounding cells sit on the
       update loop inside the slice, which no port arc crosses, so the port
       arcs of the slice's views move by at most 0.01 ps. Only the minimum
       period of core_clk in the slice's SS view grows, by 8.9 ps to
       865.4 ps (views of run M7).
   * - eco2
     - eco1 and a sticky delay-budget violation flag in each slice
       (``eco/eco2.patch``)
     - bit 0 of every QOS_RSP record carries the flag of its slice and now
       switches. The ``st_late`` clock-to-output of the slice grows by
       11.1 ps in the SS view (the largest entry of its tables, views of
       run M7).

ECO 1 makes the slot decay of a channel's averaged rate one larger whenever
the bit below the averaging shift is set. For example, an average of 6 at a
shift of 2 now decays by 2 to 4, and an average of 5 decays by 1 to 4. The
weights that the allocation engine receives follow from it, but no record
format or latency changes.

ECO 2 sets the flag of a slice on every ACK or TENT whose head-of-line delay
exceeds a non-zero budget (the records that the slice reports with
``st_late``), and a QOS_RD on any channel returns and clears it. In base and eco1,
al_data[0] is zero in both output records. The slice's sign-off therefore
lists it as a constant output, and the top's constraints hold the slice pin
``g_slice*/al_data[0]`` at 0 by case analysis, so alK_data[0] has no arc in
the top's timing view. In eco2 bit 0 is timed. Its own constraints
(``build/eco2/src/constraints/qau_top_slices.sdc``) leave al_data[0] out of
the case analysis, and its sign-off configuration no longer lists it as
constant. An SoC that treated alK_data[0] as a constant for the earlier
revisions must time it for eco2. Bits 3:1 of QOS_RSP, bits 13:0 of ALLOC and
bit 78 of both stay zero in every revision.

The 1.2 GHz grade
-----------------

For the SoC's faster grade we deliver the unit once more, laid out anew with
core_clk at 833 ps (``make 1g2``, sources from ``grade/1g2.patch`` on top of
eco2). Its function is that of eco2, and it has the pins, outline, SRAM
macros, layers, port budgets in picoseconds, M8 feed pitch and IR shares of
release 1.0, so it drops into the same floorplan. Every port shows the same
cycles as eco2: 10 cycles from fb to al, a round of 1,034 cycles, and the
same counter, curve and slot timing (specification, Faster grade at
1.2 GHz).

Inside, the st buses take two cycles from a slice to the strip, since each
has one register stage in a channel, and the counters are read one edge later
to match. The top's M7 straps stand 3.2 um apart instead of 3.6 um, which the
SoC sees only in the top's LEF, and the slice's feed points move with them.
The grade's hand-off folders are ``build/handoff/1g2/qau_slice`` and
``build/handoff/1g2/qau_top``, with the grade's own constraints. The top's
timing views of the grade are written from its own constraints, as those of
release 1.0. One top testbench judges every period that the unit is built
for. It reads the core_clk period of a run, loads the vector set made for that
period (``tests/cases/top_NAME.*`` at 909 ps, ``top_NAME_833ps.*`` at 833 ps),
and stops with a named error where no set exists. Both sets come from
``tests/gen_top_cases.py`` and send the same records, requests, resets and
strobes in the same order.

Hand-off views
--------------

``make handoff`` builds every view of every revision from the checkout. It
builds the base and both ECO revisions first where they are not yet built,
then writes the top's abstract and timing views and gathers everything into
``build/handoff/REVISION/LEVEL/``, with REVISION one of base, eco1 and eco2,
and LEVEL one of qau_slice and qau_top. Each folder holds the following.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``final.odb``
     - database of the final layout stage
   * - ``LEVEL.gds``
     - the layout with the kit's cells, at the top with the slices merged
       in. The SRAM macros have no layout in the kit and stay empty cells.
   * - ``LEVEL.lef``
     - the abstract, with the signal pins on the west and east edges, the
       supply pins, and every routing layer up to the level's top layer
       blocked
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own
   * - ``LEVEL.v``
     - the final netlist without fill and tap cells, with the SRAM macros
       and, at the top, the slices as instances
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the final layout, for timing the unit flat in the SoC
   * - ``constraints/``
     - the SDC of each mode (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``) with
       the files that they source
   * - ``signoff/``
     - ``report.json`` and the log of each sign-off run of the level, and
       the logs of the project's own sign-off scripts
   * - ``README.txt``
     - the same list, with the notes below that apply to the folder
   * - ``MISSING.txt``
     - the sign-off reports that were not found

The kit's extraction rules hold one RC corner, and sign-off uses it at SS, TT
and FF. The three SPEF files of a folder are therefore copies of the one
extraction that the final stage writes, under each corner's name.

The top of an ECO revision keeps the base's layout, so its ``final.odb``,
netlist and SPEF are those of the base top. Its GDS is merged with the
revision's slice, and its abstract and timing views are written with the
revision's slice views and the revision's own constraints. The SDC of an ECO
revision comes from its patched copy of the sources in
``build/REVISION/src/constraints``.

The timing views of both levels are written from the final SPEF, which the
final stage writes with the extractor that sign-off uses. Both leave out the
driving cell of the constraints, because the model would otherwise count it
into every arc. The SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for the mean clock arrival from which the port
budgets count. An SoC flow without that command must give
``at_mean_arrival`` its own definition.

``make handoff`` copies the sign-off reports of the last ``make signoff``
(``build/signoff/`` for the base, ``build/signoff/REVISION/`` for the ECO
revisions). A report that is not there is listed in the folder's
``MISSING.txt``, and the target fails once everything else is gathered. A
folder without ``MISSING.txt`` holds every report that the level needs. These
are the whole run, for the slice also the eight bank runs and the reset run
of power and IR drop, and the logs of the project's scripts, of which those that read both
levels go with the top.

Timing views and modes
----------------------

Both levels write their timing views from the flow's constraints
(``qau_slice_flow.sdc`` and ``qau_top_flow.sdc``), in which scan_en and, at
the top, test_mode are free. Each view therefore holds the arcs of the
functional mode and of scan shift, and the SoC selects the mode by holding
the two pins as the SDC of that mode does.

.. list-table::
   :header-rows: 1

   * - mode
     - views
     - scan_en and test_mode
     - clocks
   * - func
     - ``_ss`` for setup, ``_ss`` and ``_ff`` for hold
     - held at 0
     - core_clk at 909 ps (833 ps in the 1.2 GHz grade), tmg_clk at
       4.069 ns
   * - shift
     - the same files
     - held at 1
     - both at 10 ns

We write one view per corner for both modes rather than one per mode. The
timing model sets the port delays aside, and its arcs do not change with the
clock periods, so views of the two modes could only differ through the case
analysis on scan_en and test_mode. A pin that is held while the view is
written gets no arc at all, so a view per mode would give the SoC no arc for
either pin in any mode. On the base layout, the SS view has the same arcs on
every data port as a view written with both pins held at 0, and its reset
arcs and the minimum period of tmg_clk differ by less than 0.4 ps. Against a
view written with both pins held at 1, the reset arcs are up to 4.4 ps
larger, so the free view takes the worse of the two modes. scan_in and
scan_out have arcs in any of these views, since the scan flops check their
scan input and drive their output whatever the level of scan_en.

Note that the setup of scan_en against core_clk is about 1.7 ns at SS on the
base layout, because it reaches every scan flop and clock gate of the unit.
It can only be met in shift, so in functional timing scan_en must be held at
0 (or its paths declared false), as ``qau_top_func.sdc`` does.
``make view-modes`` times a top view at its boundary in either mode
(``VIEW_MODES_MODE=func`` or ``shift``, ``VIEW_MODES_LIB`` for the view) and
fails if a scan port has no timed path or if scan_en or test_mode has no arc.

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

core_clk runs at 909 ps (1.1 GHz), and tmg_clk at 4.069 ns (245.76 MHz) from
the radio timing unit, asynchronous to it. In scan shift both run at 10 ns.
The budgets count from the mean arrival of core_clk at the port registers,
which the timing view gives as the insertion delay of the clock pin.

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
   * - tmg_slot
     - func
     - input delay 360 ps at most, 0 at least, against tmg_clk
   * - all ports
     - shift
     - 30% of the period, input and output

The aggregator must abut the west edge, and the allocation engine may sit
across one channel to the east. test_mode must be held low in functional
operation, and scan_en too.

Sign-off timing is at SS for setup and at SS and FF for hold, with 5% OCV and
a 10% derate on the SRAM macros, whose views are typical only. The setup and
hold slack of each level and revision, the flat hold across both levels and
the port register skew are given in the README's table of targets (section
Status), from run M7, a whole ``make signoff`` from a clean checkout. In the
same run, flat timing across both levels read setup +22.0 ps at SS on the
base layouts, with every port register within 18.5 ps of the strip's mean
arrival against a limit of 45 ps.

Reset sequencing
----------------

Both resets are asserted asynchronously, active low, and released through
synchronizers inside the unit. Apart from the rule for power-up in the
interface specification (section Resets), they may be asserted and released
in any order and may overlap.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - core_rst_n
     - 272 core_clk cycles, with core_clk running
     - the slices and their memories, the counters, the boost curve and, in
       eco2, the violation flags
   * - tmg_rst_n
     - 8 tmg_clk cycles, with both clocks running
     - the slot-strobe logic on tmg_clk

No record and no gcfg request is accepted during a core reset, which
includes the time the slices take to clear their memories. The first edge at
which a transfer is accepted is given in the interface specification
(section Resets). A slot strobe that meets either reset is delivered once or
lost, never twice. After a core reset the boost curve is zero and must be
written again.

Power and IR drop
-----------------

The M7 straps of the top are fed at their crossings with the M8 straps of the
SoC. The pitch of those crossings is a parameter of the power grid of the
top, to be given by the floorplan of the SoC. Our IR figures assume feed
points at those crossings at a pitch of 30 um, and a wider pitch needs a new
IR run.

The static drop inside the unit is limited to 2.5% per rail, shared as 1.5%
in the slices and 1.0% at the top. The drop of the SoC grid above the feed
points is not part of it. The SRAM power behind the power and IR figures
rests on the typical-only views of the macros, so both are estimates.

The README's table of targets (section Status) gives the IR drop of every
revision in run M7: in the slice on the workload, with one bank accessed in
every cycle and in a core reset, at the top in its sign-off and on its M7
straps with one bank accessed in every slice and with every slice in reset,
and the sum of both levels with either top figure (``make ir-sum``,
``make ir-straps``).

A core reset is a state of its own, and an SoC may hold the unit in it for a
long time. While core_rst_n is low, every slice writes all 16 bank macros and
all 4 QoS macros in each cycle to clear them, so the unit then draws well
over twice its workload power. The table gives the three states for the
base. The strap figures place the current of one slice run under all eight
slices at once. The sum with sign-off's top figure adds the top's drop on the
workload, so for the top's share in a bank window or in reset the strap
figure is the one to read.

.. list-table::
   :header-rows: 1

   * - figure
     - workload
     - one bank accessed in every cycle
     - core reset
   * - power of one slice
     - 26.1 mW
     -
     - 63.6 mW
   * - power of the unit
     - 214.6 mW
     -
     - about 515 mW (eight slices and the strip's workload power)
   * - IR drop in the slice, worst rail
     - 0.43%
     - 1.11% (bank 7)
     - 0.85% (VSS)
   * - IR drop on the top's M7 straps, worst rail
     -
     - 0.97%
     - 0.65% (VSS)

All figures of the table come from run M7.

Open items
----------

The following items are open at this hand-off. Each names its figure and
where it is recorded.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - the pitch of the SoC's M8 straps over the unit, assumed 30 um
     - IR drop at the top with the real pitch, see ``runs/README.rst``
   * - SRAM macro views at SS and FF, in place of the typical-only views
     - power, IR drop and the timing of macro paths, see
       ``runs/README.rst``
   * - the top's timing views against flat timing of both levels
     - difference of port slack between the view and flat timing, see
       ``runs/README.rst``
