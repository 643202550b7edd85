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

Pictures: ``qau_slice_place.png`` (run P1), ``qau_slice_final.png`` (run F2)
and ``qau_top_place.png`` (run T1).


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
