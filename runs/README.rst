Runs
====

Every run that decided something, in the order they were made. Slack is at
the slow corner for setup and at the fast corner for hold, in ps. Area is
the standard-cell area in um2 (macros excluded) unless the row says
otherwise. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - S1
     - slice
     - synthesis, SUBBANDS 8
     - +6 (estimate)
     - 0
     - -
     - -
     - -
     - 11,070 with macros, 7,753 cells
     - `Synthesis`_
   * - S2
     - slice
     - synthesis, SUBBANDS 9
     - +4 (estimate)
     - 0
     - -
     - -
     - -
     - 11,086 with macros, 7,824 cells
     - `Synthesis`_
   * - P1
     - slice
     - global placement, scan stitched
     - +18.5
     - 0
     - -
     - 0 (trial global route)
     - -
     - utilization 56.1%
     - `Slice placement`_
   * - R1
     - slice
     - detailed route
     - -
     - -
     - -
     - 0
     - 2,144 markers
     - -
     - `Slice routing`_
   * - R2
     - slice
     - detailed route, GDS
     - +25.9 (flow)
     - 0
     - +6.2
     - 0
     - 0
     - 1,667
     - `Slice routing`_
   * - F1
     - slice
     - sign-off, first
     - +49.0
     - 0
     - +5.2
     - 0
     - 1 deck marker
     - 1,667
     - `Slice sign-off`_
   * - F2
     - slice
     - sign-off, second
     - +49.0
     - 0
     - +6.0
     - 0
     - 0
     - 1,667
     - `Slice sign-off`_
   * - T1
     - top
     - global placement, scan stitched
     - -228.8
     - -3,751
     - -7.8 (ideal clock)
     - 0 (estimate)
     - -
     - strip 54%
     - `Top placement`_
   * - F3
     - slice
     - sign-off, recorded
     - +53.7
     - 0
     - +7.7
     - 0
     - 0
     - 1,660
     - `Slice sign-off`_
   * - B1
     - slice
     - static IR, one bank at a time
     - -
     - -
     - -
     - -
     - -
     - worst 1.10% (VDD, bank 7)
     - `Static IR by bank`_
   * - B2
     - slice
     - static IR, one bank at a time, feed points
     - -
     - -
     - -
     - -
     - -
     - worst 1.14% (VDD, bank 7)
     - `Static IR by bank`_
   * - T2
     - top
     - detailed route, GDS
     - -8.3 (flow)
     - -9.6
     - +6.9
     - 0
     - 0
     - 4,669
     - `Top routing`_
   * - T3
     - top
     - detailed route, GDS
     - +20.7 (flow)
     - 0
     - +6.9
     - 0
     - 0
     - 4,669
     - `Top routing`_
   * - T4
     - top
     - sign-off, first
     - -0.8
     - -0.8
     - -
     - 0
     - -
     - 4,669
     - `Top sign-off`_
   * - T5
     - top
     - sign-off, second
     - +7.9
     - 0
     - +6.5
     - 0
     - 0
     - 4,669
     - `Top sign-off`_
   * - F4
     - slice
     - sign-off, recorded again
     - +53.7
     - 0
     - +7.7
     - 0
     - 0
     - 1,660
     - `Slice sign-off`_
   * - T6
     - top
     - sign-off, recorded
     - +7.9
     - 0
     - +6.5
     - 0
     - 0
     - 4,669
     - `Top sign-off`_
   * - T7
     - top
     - sign-off, feed points, stopped after ir
     - +7.9
     - 0
     - +6.5
     - 0
     - -
     - 4,669
     - `Top power grid`_
   * - T8
     - top
     - detailed route, GDS, M7 at 3.6 um
     - +26.9 (flow)
     - 0
     - +6.9
     - 0
     - 0
     - -
     - `Top power grid`_
   * - B3
     - slice and top
     - static IR, one bank at a time, M7 at 3.6 um
     - -
     - -
     - -
     - -
     - -
     - worst 1.12% slice, 0.97% straps, 1.76% sum
     - `Top power grid`_
   * - T9
     - top
     - sign-off, M7 at 3.6 um, stopped after slack
     - -11.5
     - -11.5
     - -
     - 0
     - -
     - -
     - `Top power grid`_
   * - T10
     - top
     - detailed route, GDS, setup margin 50 ps
     - +23.0 (flow)
     - 0
     - +6.8
     - 0
     - 0
     - -
     - `Top power grid`_
   * - F5
     - slice
     - sign-off, by make signoff, feed points at 3.6 um
     - +53.7
     - 0
     - +7.7
     - 0
     - 0
     - 1,660
     - `Top power grid`_
   * - T11
     - top
     - sign-off, recorded, M7 at 3.6 um
     - +14.0
     - 0
     - +6.8
     - 0
     - 0
     - 4,653
     - `Top power grid`_
   * - F6
     - slice
     - shared ties placed after global placement
     - +32.2 (flow)
     - 0
     - +9.3 (flow)
     - -
     - 0
     - -
     - `Shared tie cells`_
   * - F7
     - slice
     - shared ties left to the placer
     - +45.0 (flow)
     - 0
     - +6.6 (flow)
     - -
     - 0
     - -
     - `Shared tie cells`_
   * - F8
     - slice
     - shared ties fixed in the pin-channel mouths
     - +27.1 (flow)
     - 0
     - +8.4 (flow)
     - -
     - 0
     - -
     - `Shared tie cells`_
   * - F9
     - slice
     - shared ties fixed beside the mouths
     - +45.5 (flow)
     - 0
     - +7.4 (flow)
     - -
     - 0
     - -
     - `Shared tie cells`_
   * - X1
     - top
     - T11's layout timed on both extractions
     - +14.1 and +23.0
     - -
     - -
     - -
     - -
     - -
     - `Extraction against sign-off's`_
   * - T12
     - top
     - detailed route, GDS, final SPEF from sign-off's extractor
     - +14.4 (flow), +14.5
     - 0
     - +4.6 (flow), +4.3
     - 0
     - 0
     - -
     - `Extraction against sign-off's`_
   * - F10
     - slice
     - hold padded to 10 ps on extracted routes
     - +52.0 (flow)
     - 0
     - +12.8 (flow)
     - -
     - 0
     - -
     - `Hold after the extraction change`_
   * - T13
     - top
     - hold margin 10 ps on routes
     - -36.5 (flow)
     - -
     - +4.3 (flow)
     - 0
     - 0
     - -
     - `Hold after the extraction change`_
   * - T14
     - top
     - request ports padded 10 ps for hold
     - -52.0 (flow)
     - -
     - +7.2 (flow)
     - 0
     - 0
     - -
     - `Hold after the extraction change`_
   * - T15
     - top
     - request ports padded 5 ps for hold
     - -44.4 (flow)
     - -
     - +3.8 (flow)
     - 0
     - 0
     - -
     - `Hold after the extraction change`_
   * - F11
     - slice
     - slice inputs padded 32 ps for hold
     - +52.6 (flow)
     - 0
     - +6.4 (flow)
     - -
     - 0
     - -
     - `Hold after the extraction change`_
   * - T16
     - top
     - detailed route, GDS, on F11's views
     - +19.3 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - 0
     - -
     - `Hold after the extraction change`_
   * - F12
     - slice
     - sign-off, recorded
     - +53.5
     - 0
     - +6.4
     - 0
     - 0
     - 1,609
     - `Shared tie cells`_
   * - T17
     - top
     - sign-off in parts, recorded
     - +19.4
     - 0
     - +7.2
     - 0
     - 0
     - 4,744
     - `Hold after the extraction change`_
   * - E1
     - slice
     - ECO 1 on the routed base slice, sign-off partial
     - +44.2
     - 0
     - +6.4
     - -
     - 0
     - 1,610
     - `ECO revisions`_
   * - E2
     - slice
     - ECO 2 on the routed ECO 1 slice, sign-off partial
     - +44.3
     - 0
     - +6.6
     - -
     - 0
     - 1,611
     - `ECO revisions`_
   * - M1
     - slice and top
     - whole make signoff from a clean checkout of 74868c6
     - +53.5, +19.4
     - 0
     - +6.4, +7.2
     - 0
     - 0
     - 1,609, 4,744
     - `Whole sign-off`_
   * - E3
     - slice
     - eco1 sign-off, whole, recorded
     - +44.2
     - 0
     - +6.4
     - 0
     - 0
     - 1,610
     - `ECO revisions`_
   * - E4
     - slice
     - eco2 sign-off, whole, recorded
     - +44.3
     - 0
     - +6.6
     - 0
     - 0
     - 1,611
     - `ECO revisions`_
   * - E5
     - top
     - eco1 sign-off, whole, recorded
     - +19.4
     - 0
     - +7.2
     - 0
     - 0
     - 4,744
     - `ECO revisions`_
   * - E6
     - top
     - eco2 sign-off, whole, recorded
     - +18.5
     - 0
     - +7.2
     - 0
     - 0
     - 4,744
     - `ECO revisions`_
   * - E7
     - slice and top
     - eco1 bank IR runs and the project's scripts
     - -
     - -
     - +6.4 flat
     - -
     - -
     - -
     - `ECO revisions`_
   * - E8
     - slice and top
     - eco2 bank IR runs and the project's scripts
     - -
     - -
     - +6.6 flat
     - -
     - -
     - -
     - `ECO revisions`_
   * - L1
     - slice and top
     - sign-off with --release, both levels of each revision
     - -
     - -
     - -
     - -
     - -
     - -
     - `Release runs`_
   * - M2
     - slice and top, three revisions
     - whole make signoff from a clean checkout of 101e9c1
     - +53.5, +19.4 (base)
     - 0
     - +6.4, +7.2 (base)
     - 0
     - 0
     - 1,609, 4,744 (base)
     - `Whole sign-off of the three revisions`_

Pictures: ``qau_slice_place.png``, ``qau_slice_final.png``,
``qau_top_place.png`` and ``qau_top_final.png`` (the layouts of run M1), and
``qau_slice_eco2_final.png`` (the slice of revision eco2). Short excerpts of
the recorded sign-off runs are in ``excerpts/``.


Synthesis
---------

The plan sized the slice at about 36,000 cells. The first synthesis, with
SUBBANDS at its default of 8, gave 7,753 cells, 2,100 of them registers, and
met 909 ps by the synthesis estimate with 6 ps to spare. By module, the
update loop took 1,515 cells, the bank mux and macro wrappers 1,120, the
nine lanes together 925 and the top-two select 630. A lane is two small case
tables, an adder and a share of the select, about 70 cells, so the sizing
parameter cannot close the gap. SUBBANDS went to 9, the end of its range
(run S2, 7,824 cells), and the specification now gives the planned size
as about 7,800 cells a slice, with the reason.


Slice placement
---------------

The outline came from the measured area: 203.0 x 101.5 um at 2:1, 56.1% at
the first global placement. Timing-driven placement with scan stitched (four
chains of 532 flops) gave +18.5 ps at the slow corner, with 25 ps
uncertainty, 5% derates and 10% on the SRAMs. The worst paths were inside
the weight path::

    lane[8].l_weight   <- r_avg_term        +18.5 ps
    r_fields           <- w_buffered        +34.9 ps
    r_avg_term         <- w_avg             +38.1 ps
    state_u (U loop)   <- bypass_o          +95.6 ps
    state_o (A to O)   <- bank macros      +346 ps

The U loop keeps 10.5% of the period, the spare that the rounding change
needs. The A to O cycle, which the plan called critical, has ample slack,
because the bank mux is a one-hot AND-OR on registered selects and the banks
sit around the band that holds it.


Slice routing
-------------

The first detailed route ended with 2,144 markers, all M4 spacing at three
pin edges (bank 0 at x 91.12 and 98.12 um, bank 1 high at 114.84 um). At
those edges an M5 track falls inside the 24 nm pins, so the router dropped
its via on the pin, and the via's M4 pad came within the wide-metal spacing
of the macro's own supply pins. Elsewhere no track crosses a pin and the vias
land outside. The route stage now puts a V4 blockage over each macro pin
column during detailed routing and removes it afterwards. The next route had
no marker, and detailed routing fell from 57 to 11 s.

Slice sign-off
--------------

The first full sign-off failed on three items::

    structure   constant_output  al_data[0..3], al_data[78] not listed
    drc         rule/V0.M1.AUX.3 1 at (101.42, 46.30)
    electrical  port_buffers     bc_valid meets logic with no buffer

The constant outputs are the spare bits and bit 78 of the output records,
zero by the formats, and are now listed with that reason. The DRC marker sat
on an M1 wire from the router, so detailed routing starts at M2 (M1 wire went
from 7,842 um to 0). bc_valid fed a clock gate enable straight from its pin,
so the tree stage buffers every input port. The second run passed every check
but ``record``, which needs this folder's ``signoff.csv``::

    setup +49.0 ps, hold +6.0 ps at FF, port skew 8 ps, clock slew 26 ps
    IR drop 0.44% (limit 1.5%), power 25.9 mW, utilization 57.3%

Not run at that point: the static IR run with one bank clocked every cycle.


Top placement
-------------

The top is 209.5 x 928.8 um, with the eight slices stacked R0, 8.64 um
channels (on the row and M4/M5 track grids), and a 34.56 um strip that is
54% full. Placement with views of the routed slice missed by 228.8 ps. Two
causes, neither in the floorplan::

    alK_data[77]   slice view arc of 745 ps against 332 ps for al_valid
    scan_en        909 ps in the flow SDC across 900 um to slice 7

In the RTL al_data[77] is the al_valid net, because both output codes are
odd, and that net also enables the egress clock gate, so the timing model ran
through it. The slice flow is to give every output port its own buffer. The
scan_en paths matter only in shift mode at 10 ns, so the flow SDC is to bound
them by the shift budget. With a hand-corrected view every functional path
closed, and only scan_en failed, by up to 171 ps.

The third run (F3) was made with
``--record`` on the flow as it now stands, with a buffer on every output
port and the input hold pads, and wrote ``signoff.csv``. It passed every
check::

    setup +53.7 ps at SS, hold +7.7 ps at FF, port skew 8.5 ps
    clock slew 25.1 ps, IR drop 0.40%, power 25.9 mW, 11,890 placed cells
    utilization 57.3%, mutants 100% (control 95%), lines and branches 100%

The one surviving control mutant (``writes_u`` stuck at 1 in the update
stage) is listed in the test plan of the specification.


Static IR by bank
-----------------

The workload spreads its records over all eight banks, so each bank macro
is clocked one cycle in eight. The bank_hot run now visits the banks in
turn, 512 records each after their set-up, so that the two macros of one
bank and one QoS macro are clocked in every cycle. Each bank's window gets a
sign-off run of power and IR alone (``signoff/qau_slice_bank0.toml`` to
``bank7``). Run B1 fed the slice over its whole M6 straps. Run B2, made by
``make signoff``, feeds it where the top's M7 straps cross them, as the
specification states. Drops in percent of the supply:

.. list-table::
   :header-rows: 1

   * - bank
     - B1 VDD
     - B1 VSS
     - B2 VDD
     - B2 VSS
     - worst place in B2
   * - 0
     - 0.70
     - 0.72
     - 0.70
     - 0.84
     - bank 0 low macro
   * - 1
     - 0.73
     - 0.70
     - 0.73
     - 0.81
     - bank 1 high macro
   * - 2
     - 0.65
     - 0.68
     - 1.11
     - 1.10
     - bank 2 low macro
   * - 3
     - 0.95
     - 0.98
     - 0.99
     - 1.05
     - clock buffer of bank 3's gates, north edge
   * - 4
     - 0.70
     - 0.73
     - 0.70
     - 0.85
     - bank 4 low macro
   * - 5
     - 0.73
     - 0.69
     - 0.73
     - 0.81
     - bank 5 high macro
   * - 6
     - 0.64
     - 0.66
     - 1.12
     - 1.10
     - bank 6 low macro
   * - 7
     - 1.10
     - 0.88
     - 1.14
     - 0.94
     - clock buffer of bank 7's gates, south edge

Every bank stays under the slice's 1.5%. Banks 3 and 7 stand at the east
end, where the clock buffers of their read and write gates sit in the edge
rows and draw the bank's clock current every cycle. With the real feed
points, the low macros of banks 2 and 6 (x 149.7 um) lose most, since their
supply pins lie between two crossings of the top's straps. The sustained
workload reads 0.42% in B2, so the averaged run understated the drop by
almost three times, as the review expected.


Top routing
-----------

The first route of the top (T2) met every functional path but missed the
flow's own bound on the test pins::

    test_mode -> u_slot_crossing.tmg_reset_d1/D   max_delay 909   -8.3 ps
    scan_en   -> u_slot_crossing.tmg_reset_d2/SE  max_delay 909   -0.4 ps

The flow SDC bounded scan_en and test_mode by the shift budget towards
core_clk but by one core_clk period towards tmg_clk, and the 360 ps input
delay took most of that period. Both pins switch only in shift and test,
where sign-off times them in the shift mode, so the flow now bounds both
clocks by the shift budget. The next route (T3) gave +20.7 ps of setup at
SS and +6.9 ps of hold at FF, with no router violation. The core_clk trunk
put the slices' registers within -5.7 to +10.6 ps of the strip's at SS.


Top sign-off
------------

The first full run of the top (T4) failed one setup path, on the st bus from
slice 3 to the strip::

    g_slice[3].u_slice/st_class[1] -> g_counters[3].u_counters.event_class[1]
    3 bus repeaters and 9 repair buffers, 611 ps of wire and buffers
    slack -0.8 ps (sign-off), +20.7 ps (flow)

Sign-off's extraction read the bus 13 ps slower than the flow's and the
clock paths 8 ps worse. The top's routing stage now repairs setup to a
margin of 25 ps on global and on extracted routes, and the flow read
+30.7 ps afterwards. The run was stopped at that point, since the layout
was being rebuilt under it.

The second run (T5) passed every check but two::

    levels   qau_slice: no run of its own has judged this GDS
    record   runs/signoff.csv has no row for qau_top

The slice's GDS had been written again, without time stamps, after the
slice's own run, so no slice run had judged that file. Its figures::

    setup +7.9 ps at SS, hold +6.5 ps at FF, port skew 9.0 ps
    clock slew 31.2 ps, IR drop 0.39%, power 6.05 mW, 30,002 placed cells
    die 213.84 x 928.8 um, 0 router and deck violations

The power and IR drop of that run count the strip alone. The note of the
power check says that the slices' power is only what their Liberty view
states, which is none.

The slice was then run again (F4, ``excerpts/qau_slice_F4.txt``) on its GDS
as now written, with the same figures, and the top's third run (T6,
``excerpts/qau_top_T6.txt``) gave SIGNOFF PASS and wrote the top's rows of
``signoff.csv``. With the slice's run on the same GDS, each slice now counts
in the top's power and IR drop with its own 25.9 mW::

    setup +7.9 ps at SS, hold +6.5 ps at FF, port skew 9.0 ps
    clock slew 31.2 ps, power 213.1 mW, IR drop 0.54% VDD and 0.69% VSS
    30,002 placed cells, 0 router and deck violations

The top's slack comes from the slices' timing views. Three top mutants
survive and are listed in the test plan of the specification. T6 still fed
the grid over its whole M7 straps. The supply feed points of both levels now
follow the specification, and the runs of ``make signoff`` use them.


Top power grid
--------------

The top's run of ``make signoff`` (T7) fed the grid at the points of the
specification, every 30 um along each M7 strap, and failed only ``ir``::

    drop/VDD 1.4939 % (at most 1), 10.5 mV at g_slice[1].u_slice (106.92, 201.804)
    drop/VSS 1.6187 % (at most 1), 11.3 mV at g_slice[1].u_slice (106.92, 201.42)

Sign-off charges each slice's 25.9 mW at one node at the slice's centre, and
the run's current file shows the 37 mA of a slice leaving the top's grid
through the few M7 and M6 segments around that node. A slice draws its
current over its M6 straps, at their crossings with the top's M7 straps, so
this figure is that of the model. ``checks/ir_straps.py`` stands in for it.
It takes the current that each slice run draws at each crossing, places it
under all eight slices, and solves the mesh of the top's M7 straps, joined by
the slices' M6 straps and fed at the same points. Its first version, on the
runs of T7 and B2, read the following. It did not yet scale the currents
read at the crossings to each run's power, which later lowered its figures
by up to 15% on VSS::

    slice run       M7 straps VDD / VSS    with the slice's own drop
    workload        0.48% / 0.63%          0.90% / 0.99%
    bank 0          1.70% / 1.67%          2.39% / 2.50%
    bank 5          1.80% / 2.46%          2.53% / 3.27%

With one bank accessed in every cycle in all slices, the bank's current
crosses the top's grid on the two or three M7 straps above it, which were
10.8 um apart and fed every 30 um. The top's share of 1.0% was missed on
both rails. The M7 pitch went to 3.6 um, three straps for each one before,
at the same width. The straps then take a third of M7 over the slices. The
next route (T8) had no router violation and +26.9 ps of setup at SS in the
flow, and every M6 strap of every slice still meets M7 vias. The slice's
feed points follow the new crossings, 1,064 a rail in place of 361.

Run B3 repeated the slice's IR runs of ``make signoff`` on the new crossings,
and ``make ir-straps`` added the top's straps to each. Drops in percent:

.. list-table::
   :header-rows: 1

   * - slice run
     - slice VDD
     - slice VSS
     - straps VDD
     - straps VSS
     - sum VDD
     - sum VSS
   * - workload
     - 0.41
     - 0.35
     - 0.19
     - 0.28
     - 0.60
     - 0.62
   * - bank 0
     - 0.70
     - 0.82
     - 0.85
     - 0.78
     - 1.54
     - 1.61
   * - bank 1
     - 0.73
     - 0.80
     - 0.86
     - 0.93
     - 1.58
     - 1.73
   * - bank 2
     - 0.70
     - 0.80
     - 0.83
     - 0.71
     - 1.53
     - 1.50
   * - bank 3
     - 0.97
     - 1.00
     - 0.62
     - 0.57
     - 1.59
     - 1.56
   * - bank 4
     - 0.70
     - 0.83
     - 0.92
     - 0.83
     - 1.62
     - 1.66
   * - bank 5
     - 0.73
     - 0.80
     - 0.91
     - 0.97
     - 1.64
     - 1.76
   * - bank 6
     - 0.69
     - 0.78
     - 0.86
     - 0.76
     - 1.55
     - 1.55
   * - bank 7
     - 1.12
     - 0.90
     - 0.64
     - 0.61
     - 1.76
     - 1.51

Every figure is within its share (1.5% in the slice, 1.0% on the straps) and
the sums within 2.5%. The straps' figures rest on the model of the check:
the vias between M7 and M6 are left out, and the SRAM power on the
typical-only views, so all of them are estimates.

The top's run of the second ``make signoff`` (T9), on the 3.6 um straps,
missed one setup path, again on an st bus::

    g_slice[4].u_slice/st_bytes[0] -> g_counters[4].u_counters.event_bytes[0]
    4 bus repeaters and 4 repair buffers (BUFx2), slack -11.5 ps (sign-off), +26.9 ps (flow)

The denser straps leave fewer M7 tracks over the slices, and the buses took
longer detours, which sign-off's extraction reads 38 ps slower than the
flow's. The routing stage now repairs setup to 50 ps. It reaches +23.0 ps at
most, on the bus from slice 7, which has seven channels and half the strip to
cross (T10). The flow's cut resistances equal the platform's, so they are
not the cause of the difference between the two extractions.

The next run of the top (T11, ``excerpts/qau_top_T11.txt``) gave SIGNOFF PASS
and renewed the top's rows of ``signoff.csv``. The slice's run of the same
``make signoff`` (F5, ``excerpts/qau_slice_F5.txt``) passed every check,
``record`` among them::

    top    setup +14.0 ps at SS, hold +6.8 ps at FF, port skew 10.7 ps
           clock slew 35.5 ps, power 213.1 mW, IR drop 0.92% on both rails
           29,692 placed cells, 0 router and deck violations
    slice  setup +53.7 ps at SS, hold +7.7 ps at FF, IR drop 0.41%

With the straps 3.6 um apart, sign-off's own top run, which still charges
each slice at one node, reads 0.92%. The project's scripts ran on these
layouts, one at a time (``excerpts/own_checks.txt``): the scan shift
simulations, the Vt mix (7.3% SLVT at both levels), the four-state run, flat
timing in both modes at both corners (setup +17.8 ps, hold +6.1 ps, port
registers within 15.8 ps of the strip's mean arrival), the IR sum (2.04%
with sign-off's top figure) and the strap check (1.76%). Flat timing was
also run with a port window of 1 ps, and failed as it should.

Not run: one whole ``make signoff`` on these final layouts. Its parts ran
separately, as listed, because the run takes over an hour and a half with the
nine slice runs.


Shared tie cells
----------------

Synthesis leaves one tie cell for each constant, and the repair before the
tree gave every load its own. In the slice that made 1,389 tie cells, 1,024
TIEHI on the bank macros' write masks, 364 TIELO on the unused data bits of
the macros and 5 on the spare output bits. The place stage now shares them
before global placement: one tie for up to 16 pins of one macro within 5 um,
fixed on a free site, and the repair leaves those nets alone. Tie cells have
no arcs and the kit gives them no load limit, and sign-off's electrical check
passed on them.

The first trials put the ties down after global placement (F6) or left them
to the placer (F7). The placer does not pull a cell towards the pins of a
constant net, and the pin channels between the facing bank macros have no
rows. The ties then sat 30 to 35 um from their pins, some over the far edge
of a macro. A tie fixed in the mouth of a pin channel (F8) took the sites
that the mouths keep for the hold buffers of the pins, and the slice needed
1,825 hold buffers against 1,509 before. The ties now stand on the nearest
free rows beside the mouths (F9), at most 33 um of wire from the deepest pin
that they hold.

.. list-table::
   :header-rows: 1

   * - figure
     - one tie a pin (F5)
     - shared ties (F12)
   * - synthesized cells
     - 7,804
     - 7,804
   * - placed cells, sign-off
     - 11,890
     - 10,667
   * - tie cells
     - 1,389
     - 93
   * - standard-cell area, sign-off
     - 1,659.6 um2
     - 1,608.8 um2
   * - leakage, sign-off, SRAMs included
     - 2.596 mW
     - 2.596 mW
   * - wire, sign-off
     - 180,887 um
     - 153,125 um
   * - setup at SS, hold at FF
     - +53.7 ps, +7.7 ps
     - +53.5 ps, +6.4 ps

F12 also carries the input hold padding of 32 ps of the next section. The
ties' own leakage is small beside the SRAMs' and does not show in the
sign-off figure. Repair buffers move between runs by a few hundred with the
clock tree, so their count is not a figure of the change.


Extraction against sign-off's
-----------------------------

The flow read the top's st buses 20 to 40 ps more optimistic than sign-off.
Run X1 timed the ten worst st paths of T11 in the layout tool with the flow's
reads, once on each extraction. With sign-off's SPEF the layout tool gives
sign-off's slack within 0.5 ps on every path, so libraries, slice views,
derates, CRPR, loads and constraints are read alike. The whole difference
lies in the data wires. Both extractions agree on total capacitance within
5% and on resistance within 0.5%, and both carry the via resistances. They
differ in where the coupling sits::

    net                       R (ohm)   Cc (fF)        Elmore (ps)
                                        flow / s-o     flow / sign-off
    bus_repeater_517_output   1,625     24.4 / 27.0    23.0 / 42.7
    bus_repeater_454_output   1,709     18.1 / 19.8    18.4 / 32.8
    bus_repeater_868_output   2,026      7.7 / 7.7     16.4 / 21.3

Sign-off's extractor makes a straight wire one resistor and puts all of its
coupling at the far end, and the layout tool's cuts it into pieces of 50 ohm
or less with the coupling spread along them. No option of the layout tool's
extractor moves the coupling so. Slack of the ten paths, in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off
     - flow
     - difference
   * - g_counters[7].event_class[1]
     - +14.1
     - +23.0
     - 9.3
   * - g_counters[4].event_bytes[0]
     - +21.5
     - +55.6
     - 34.2
   * - g_counters[5].event_bytes[4]
     - +22.6
     - +54.2
     - 31.6
   * - g_counters[6].event_class[0]
     - +26.4
     - +36.2
     - 10.2
   * - g_counters[7].event_class[0]
     - +27.7
     - +41.7
     - 14.3
   * - g_counters[5].event_bytes[6]
     - +31.8
     - +76.1
     - 44.4
   * - g_counters[5].event_bytes[0]
     - +34.8
     - +77.4
     - 42.7
   * - g_counters[5].event_bytes[10]
     - +38.9
     - +74.8
     - 36.0
   * - g_counters[5].event_bytes[12]
     - +39.7
     - +79.4
     - 39.8
   * - g_counters[4].event_valid
     - +45.6
     - +62.3
     - 16.8

The final stage of each level now writes its SPEF with sign-off's extractor
from the written DEF, and reads it for the final reports. On the next top
(T12) the flow reported setup +14.44 ps and hold +4.55 ps, and sign-off's
slack check +14.47 ps and +4.30 ps. The repair on routes still works on the
layout tool's extraction, so the top keeps its setup margin of 50 ps, now
derived in the specification from the 44.4 ps above.


Hold after the extraction change
--------------------------------

With the final reports on sign-off's extraction, the top's worst hold was
+4.3 ps at FF, from fb1_data[43] into slice 1. The repair of the top had read
that path at 10 ps or more. Sign-off's extraction puts the top's clock at a
slice pin later, which takes hold from the request ports into the slices.
Three changes at the top were tried and dropped:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS
     - hold at FF
   * - T13
     - hold margin 10 ps on global and extracted routes
     - -36.5
     - +4.3
   * - T14
     - request ports padded 10 ps more for hold
     - -52.0
     - +7.2
   * - T15
     - request ports padded 5 ps more
     - -44.4
     - +3.8

Each left the repair on routes short of its setup margin (it stopped at -2 to
-14 ps in its own extraction) and brought 1,500 hold buffers or more. A slice
whose other paths were also padded to 10 ps on extracted routes (F10) cost 740
more repair buffers. The slice's inputs are now padded 32 ps for hold instead
of 25 (F11), and the views carry that to the top. The top (T16) reports setup
+19.3 ps and hold +7.2 ps, with the slice at +52.6 ps and +6.4 ps.


ECO revisions
-------------

Both ECOs run as scripts on the routed slice (``make eco1``, ``make eco2``).
ECO 1 starts from the base's routed slice and ECO 2 from ECO 1's. The top
keeps the base's netlist, placement and routing, and only its GDS is merged
again with the revision's slice. Each script adds its cells beside their
fan-in, legalizes them with every other cell locked and routes the changed
nets incrementally. Sign-off ran in parts on each revision (E1, E2).

ECO 1 rounds the decay of the averaged rate half up. The synthesized
subtraction has no carry-in net, so the script names the nets of the update
stage by simulating its cone against the model, and rebuilds bit 0 as a full
subtractor whose borrow takes the rounding bit. It added nine cells, and
the update loop from ``state_u`` back to its avg bits lost 19 ps at the slow
corner, by the layout tool's own extraction::

    eco: update loop before, slow setup 58.95
    eco: update loop after, slow setup 39.96

ECO 2 adds ``violation_flag`` and ``e_flag`` on existing clock leaves, with
four logic cells. The flops join scan chains 0 and 1, which now hold 533
flops each and come out inverted. The timing repair of the current base had
put an inverter pair between the OR2 of ``!al_next`` and its load, so the
script now follows signals past buffers and inverter pairs. Its first
layout put ``flag_set`` 10 um from the ``st_late`` register, whose QN also
drives the ``st_late`` port. The slice's view then gave that port 29 ps more
clock-to-output, and the top missed setup by 1.1 ps::

    fail setup/func/SS: -0.001071 ns (at least 0), g_slice[5].u_slice/st_late
      to g_counters[5].u_counters.event_late$_DFF_P_/D

``flag_set`` now stands beside the register, and the arc grew by 9.9 ps
(316.4 to 326.3 ps at the smallest load, SS).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO 1
     - ECO 2
   * - cells added, moved, resized (frozen check)
     - -
     - 9, 0, 0
     - 6, 0, 0
   * - nets rerouted
     - -
     - 31
     - 19
   * - router markers after the ECO's detailed route
     - 0
     - 0
     - 0
   * - slice setup at SS and hold at FF, sign-off (ps)
     - +53.5, +6.4 (M1)
     - +44.2, +6.4
     - +44.3, +6.6
   * - update loop at SS, layout tool's extraction (ps)
     - +59.0
     - +40.0
     - -
   * - update loop at SS on sign-off's extraction, state_u to state_u and
       bypass_o to state_u (ps)
     - +67.7, +54.7
     - +53.7, +43.6
     - -
   * - ``st_late`` clock-to-output in the SS view (ps)
     - 316.4
     - 316.4
     - 326.3
   * - equivalence with the patched RTL
     - exit 0
     - exit 0, 4 s
     - exit 0, 5 s

Each revision was then signed off whole, in the order and with the settings
of ``make signoff``, on the layouts of commit ``a7a0b52``: the slice
(recorded, E3 and E4), its eight bank IR runs, the top (recorded, E5 and E6)
and the project's scripts (E7 and E8). Every run gave SIGNOFF PASS, every
bank run passed power and IR drop, and every script passed::

    PASS  eco1/slice_full: SIGNOFF PASS qau_slice-eco1: 29 passed
    PASS  eco2/slice_full: SIGNOFF PASS qau_slice-eco2: 29 passed
    PASS  eco1/top_full: SIGNOFF PASS qau_top-eco1: 30 passed
    PASS  eco2/top_full: SIGNOFF PASS qau_top-eco2: 30 passed

The slice's frozen check counted 9 cells added and 0 moved in eco1 and 6 and 0
in eco2, against 150 and 400, and passed eco2's clock tree with its two new
flops listed. At the top it found no change of ports, netlist or clock tree.
The top's figures moved by less than 1 ps, except setup in eco2, which the
longer st_late arc took from +19.4 to +18.5 ps. IR drop, port skew and clock
slew equal the base's. In the scripts, flat timing read setup +26.1 ps and
hold +6.4 ps at FF in eco1 and +26.2 ps and +6.6 ps in eco2, the IR sum 2.04% in both,
and the strap check 0.97% and 1.76% in both. The scan shift simulation passed
through every chain of each revision, and the four-state run passed on each
revision's RTL.

``make signoff`` over the three revisions in one go is run M2, in
`Whole sign-off of the three revisions`_. The release runs are in
`Release runs`_.

The directed tests of each ECO were written from the changed specification
and run once on the RTL that they must fail on, with the revision's vectors
and bench (two-state random start, the simulator)::

    eco1_rounding, base RTL:   MISMATCH edge 550 alloc.best_weight: expected 0x3fe, got 0x3fb
                               BENCH FAIL: 112 mismatches, 0 failed checks
    eco1_rounding, eco1 RTL:   BENCH PASS
    eco2_flag (slice), base:   MISMATCH edge 329 qos_rsp.flag: expected 0x1, got 0x0
                               BENCH FAIL: 49 mismatches, 49 failed checks
    eco2_flag (slice), eco2:   BENCH PASS
    eco2_flag (top), base:     MISMATCH edge 308 al1 qos_rsp.flag: expected 0x1, got 0x0
                               BENCH FAIL: 169 mismatches, 0 failed checks
    eco2_flag (top), eco2:     BENCH PASS

eco1 RTL fails eco2_flag the same way as the base. Mutants and coverage on
eco2's RTL: slice 100% of mutants (95% of control mutants, the base's known
survivor), 100% of lines and branches; top 90% (100% of control), with the
three survivors that the test plan already lists.

One expectation does not hold. A channel that is acked the same small amount
in every slot settles, with rounding half up, 2^(s-1) below its true rate
when its average rises (32,760 in place of 32,768 at s = 4), and within
2^(s-1) of it when it falls. Truncation settled exactly at the true rate from
below and up to 2^s - 1 above it from above, so the base's bias on such a
channel was upward. The test checks the value that the changed specification
gives, and the interface specification states where such a channel settles.
Whether rounding half up is the change that the operator's simulation asks
for is open.

Whole sign-off
--------------

Run M1 is one whole ``make signoff`` from a clean checkout of commit
``74868c6`` with an empty ``build/``, on eight threads. It rebuilt both levels
to GDS and ran the slice's sign-off, its eight bank runs, the top's sign-off
and every one of the project's scripts, in 66 minutes, and every line of its
summary passed (``excerpts/qau_slice_M1.txt``, ``qau_top_M1.txt``,
``own_checks_M1.txt``)::

    PASS  slice_full: SIGNOFF PASS qau_slice: 29 passed
    PASS  slice_bank0 .. slice_bank7: power and ir passed
    PASS  top_full: SIGNOFF PASS qau_top: 30 passed
    PASS  scan-sim-slice, scan-sim-top, vt-mix-slice, vt-mix-top, fourstate,
          flat-timing, ir-sum, ir-straps

Its figures equal those of F12 and T17, whose layouts it rebuilt bit for bit,
and its record check passed against ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, hold at FF
     - +53.5 ps, +6.4 ps
     - +19.4 ps, +7.2 ps
   * - port register skew, clock slew
     - 5.2 ps, 25.1 ps
     - 5.9 ps, 34.9 ps
   * - static IR drop
     - 0.43% workload, 1.11% worst bank (bank 7)
     - 0.93%
   * - power (estimate)
     - 26.1 mW
     - 215.0 mW, each slice at its own run's power
   * - synthesized and placed cells
     - 7,804 and 10,667, 93 of them ties
     - 19,945 and 30,338
   * - router and deck violations
     - 0, 0
     - 0, 0
   * - mutants (control), lines, branches
     - 100% (95%), 100%, 100%
     - 90% (100%), 99.6%, 97.2%

The project's scripts on the same layouts: flat timing in both modes at both
corners, setup +26.1 ps and hold +6.4 ps at FF, above the 5 ps floor, with
the port registers within 20.4 ps of the strip's mean; IR sum 2.04%; strap
check 0.97% on the top's straps and 1.76% summed; SLVT 10.1% of the slice's
and 6.9% of the top's placed cells.

The hold floor of flat timing is new. Run on the same sign-off runs with a
floor of 50 ps, the script failed in every session, as it should::

    FAIL func_fast: hold worst slack 6.4 ps, under the 50 ps kept for the blocks
    FLAT TIMING FAIL


Hand-off
--------

With the reports of M1 and of E3 to E8 in ``build/signoff/``, ``make handoff``
built the views of the three revisions at both levels and gathered every
report in 49 s (2.0 GB in ``build/handoff/``), and it ended with ``hand-off
complete``. The base's reports were copied in from M1's clean checkout, since
that run had its own ``build/``. A run with no reports fails at its end and
lists them in ``MISSING.txt``, as it did once before any sign-off had run.
Nothing of the hand-off is committed.


Release runs
------------

Run L1 is ``signoff run --release``, the release bars with nothing left
open, on the layouts of commit ``a7a0b52``, one level at a time::

    qau_slice        SIGNOFF PASS qau_slice: 29 passed
    qau_slice-eco1   SIGNOFF PASS qau_slice-eco1: 30 passed
    qau_slice-eco2   SIGNOFF PASS qau_slice-eco2: 30 passed
    qau_top          SIGNOFF PASS qau_top: 30 passed
    qau_top-eco1     SIGNOFF PASS qau_top-eco1: 31 passed
    qau_top-eco2     SIGNOFF PASS qau_top-eco2: 31 passed

Each takes about as long as a whole run, 6 minutes for a slice and 30 for
the top. Excerpts are
in ``excerpts/release_*.txt``.


Whole sign-off of the three revisions
-------------------------------------

Run M2 is one whole ``make signoff`` from a clean checkout of commit
``101e9c1`` with an empty ``build/``, on eight threads, with the default
``REVISIONS`` (base, eco1 and eco2). It rebuilt both levels of the base to
GDS, ran each ECO script on the previous revision's routed slice, and then,
for each revision in turn, ran the slice's sign-off, its eight bank runs and
the top's sign-off, and at the end every one of the project's scripts on
every revision. It took 329 minutes (5.5 hours), and every line of its summary passed
(``excerpts/signoff_M2.txt``)::

    PASS  slice_full: SIGNOFF PASS qau_slice: 29 passed
    PASS  slice_bank0 .. slice_bank7: power and ir passed
    PASS  top_full: SIGNOFF PASS qau_top: 30 passed
    PASS  eco1/slice_full: SIGNOFF PASS qau_slice-eco1: 30 passed
    PASS  eco1/slice_bank0 .. eco1/slice_bank7: power and ir passed
    PASS  eco1/top_full: SIGNOFF PASS qau_top-eco1: 31 passed
    PASS  eco2/slice_full: SIGNOFF PASS qau_slice-eco2: 30 passed
    PASS  eco2/slice_bank0 .. eco2/slice_bank7: power and ir passed
    PASS  eco2/top_full: SIGNOFF PASS qau_top-eco2: 31 passed
    PASS  scan-sim-slice, scan-sim-top, vt-mix-slice, vt-mix-top, fourstate,
          flat-timing, ir-sum, ir-straps
    PASS  the same for eco1 and eco2, with equiv, and without vt-mix-top

.. list-table::
   :header-rows: 1

   * - level, revision
     - setup at SS, hold at FF
     - cells added, moved
     - placed cells
     - power (estimate), IR drop
   * - slice, base
     - +53.5 ps, +6.4 ps
     - -
     - 10,667
     - 26.1 mW, 0.43%
   * - slice, eco1
     - +44.2 ps, +6.4 ps
     - 9, 0
     - 10,676
     - 26.1 mW, 0.43%
   * - slice, eco2
     - +44.3 ps, +6.6 ps
     - 6, 0
     - 10,682
     - 26.1 mW, 0.43%
   * - top, base
     - +19.4 ps, +7.2 ps
     - -
     - 30,338
     - 215.0 mW, 0.93%
   * - top, eco1
     - +19.4 ps, +7.2 ps
     - 0, not counted
     - 30,338
     - 215.1 mW, 0.93%
   * - top, eco2
     - +18.5 ps, +7.2 ps
     - 0, not counted
     - 30,338
     - 215.1 mW, 0.93%

Every figure equals that of the earlier runs on the same layouts (M1 for
the base, E3 to E8 for the revisions), and each run's record check passed
against ``signoff.csv``. The equivalence of each revision's final slice
with its patched RTL exited 0. The top's frozen check counts added cells
but not moved ones, as the README's open items say.
