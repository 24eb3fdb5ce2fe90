Power and IR drop
=================

Both supplies of Giske-CRS enter at six TopMetal2 taps per rail, three on each
long edge of the top. From there the top's TopMetal2 straps and channel pairs
carry the current to the slices' TopMetal1 supply pins, and each slice spreads
it over its own grid. The specification limits the static drop to 2% of 1.2 V
per rail at 1.25 times the higher of the sustained functional power and the
shift power, with 1.2% for the top and 0.8% for a slice, because the two drops
add.

The sign-off command computes the drop at functional power alone, against its
locked limits (the shares divided by 1.25). The project's own IR check covers
both modes at 1.25 times their power, with the sources at the real feed points,
and writes the IR maps for the hand-off.

Method
------

Each level and mode is solved by the router's static power grid analysis, once
for VDD and once for VSS. Cell power is taken at the typical corner (1.2 V,
25 C), as the sign-off command does, with the SRAMs' typical Liberty views.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Activity
   * - Functional
     - ``clk`` at 117.5 MHz, ``ring_clk`` at 25 MHz
     - the testbench's sustained workload, as the power of each instance from
       a sign-off run on the same database; else 0.2 transitions per core cycle
       on every register output and input, propagated through the logic (a
       stated default, so the figures are estimates)
   * - Shift
     - ``clk`` at 50 MHz, ``ring_clk`` stopped
     - 0.5 transitions per shift cycle on every scan flip-flop and
       ``scan_in``, propagated through their fan-out; other inputs still

The workload's power table is the sign-off run's ``power/instances.tsv``
(``IR_SLICE_POWER_TABLE`` and ``IR_TOP_POWER_TABLE``, by default under
``build/signoff/LEVEL``). It must name nearly every instance of the database,
or the check fails as reading another netlist. A VCD or SAIF of the workload
on the final netlists can be given instead as ``IR_WORKLOAD``, with each
level's scope in it (``IR_SLICE_SCOPE``, ``IR_TOP_SCOPE``). Nets that such a
file does not name keep the propagated default.

The drop is solved at the mode's own power and then multiplied by 1.25. The
grid is a linear network fed by fixed currents, so this equals solving at 1.25
times the power. Wire parasitics for the power figure are extracted from a
routed database with the platform's rules, and estimated from the placement
otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Feed points
     - Limit at 1.25 x power
   * - ``crs_top``
     - the six TopMetal2 taps of each rail, at a sixth, a half and five sixths
       of the die width on the southmost and northmost strap of the rail, each
       12 um square
     - 1.2%
   * - ``crs_slice``
     - every crossing of the slice's TopMetal1 supply pins with the top's
       TopMetal2 straps of the same rail, read from the top's DEF
     - 0.8%

At the top, the slice views carry no power. Given to the slice instance, the
solver would put the whole of a slice's current on one node, which all its pin
shapes join without resistance. Instead, each slice's TopMetal1 supply pins
are drawn as wires of their rail, the slice's pins are taken off the rail, and
a load every 10 um along each pin takes the current that the slice's own run
found in the same mode, in proportion to the pin's length (about 3,000 loads a rail
and slice). The top's figure is therefore the drop of the top's own grid from
the taps to every point of the slices' pins, and the slice's figure the drop
from its pins, fed at nominal voltage, to its cells.

The two drops add. A cell in a slice sees at most the top's worst drop at the
slice's pins plus the slice's worst drop from its pins, so the sum of the two
levels' worst figures bounds the whole drop: at most 1.2% + 0.8% = 2% when
each level meets its share. The sum overstates it, since the top's worst point
and the slice's worst cell need not lie together.

Results
-------

The figures below come from ``make ir-drop`` on the final (routed) databases
of both levels, with extracted wires. Functional power is the workload's: the
slice's from its whole sign-off run, the top's from a sign-off run of
``--only timing,layout`` on the same top database (``build/signoff/top_tl``,
passed to the check as ``IR_TOP_POWER_TABLE``).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Power (mW)
     - VDD drop (%)
     - VSS drop (%)
     - Limit (%)
     - Result
   * - ``crs_slice``
     - functional
     - 11.60 (workload)
     - 0.130
     - 0.141
     - 0.8
     - pass
   * - ``crs_slice``
     - shift
     - 26.21
     - 0.065
     - 0.066
     - 0.8
     - pass
   * - ``crs_top``
     - functional
     - 67.08 (workload)
     - 0.482
     - 0.453
     - 1.2
     - pass
   * - ``crs_top``
     - shift
     - 117.89
     - 0.402
     - 0.741
     - 1.2
     - pass

Shift power is the higher in both levels, as the specification expected. The
worst sum of the two levels is 0.81% on VSS in shift, against 2%. The earlier
top, with 12 um TopMetal2 straps, dropped 2.27% on VDD in shift (the run
record ``shift_drop_replica_hold.rst``); the next section gives the cause and
the sizing of the present grid.

Grid sizing at the top
----------------------

The shift-mode drop decides the top's grid. At 1.25 times shift power the
block draws 145.8 mW, or 121.5 mA on each rail at 1.2 V, of which each slice
takes 27.1 mA (26.0 mW). The top's share of the drop is 1.2%, 14.4 mV.

With 12 um TopMetal2 straps the worst point was the west end of slice 0
(2.27% on VDD). Its current came from the taps along the strips' TopMetal1
straps, down the first channel's TopMetal1 pair and then west along the
TopMetal2 straps over the slice, up to 1,950 um. A slice row of 805 um holds
about ten VDD straps at the 82 um pitch. Fed from one end, a strap that
carries a uniformly drawn current ``I`` over a length ``L`` drops
``I R / 2``, with ``R = 0.0145 Ohm/sq x L / W`` for TopMetal2. For the ten
12 um straps over slice 0 this is 27.1 mA x 0.234 Ohm / 2, or 3.2 mV, so the
straps over the slice were not the main cost. The channel pair was: two 8 um
TopMetal1 straps (0.021 Ohm/sq) of about 400 um from each strip to the middle
of the row, each end carrying about a third of two slices' current, drop
about 9.5 mV between them, and the strips' own TopMetal1 straps of 2.2 um
added the rest.

The grid therefore feeds each slice along its whole width from the long
edges, not only through the channels. The TopMetal2 straps are 24 um wide
with 2 um between them, 61% of the layer against the kit's 70% density
limit, so that the south pair's VDD strap lies over both the south strip's
TopMetal1 straps and the south ends of the slices' TopMetal1 VDD pins. The
strips' TopMetal1 straps are 4.4 um wide. Halving the TopMetal2 resistance
also halves the 3.2 mV along the row. The taps stay six a rail, three on
each long edge, at the centres of the outer straps (VDD at y 43.78 and
1,025.50 um, VSS at 17.78 and 999.50 um).

IR maps
-------

The check writes one PNG for each level and mode, with a panel for each rail
that was solved. Each cell pin is drawn at its place on the die in the colour
of its drop at 1.25 times power, from blue at 0 to red at the worst drop of
the map, so that a map far below the limit still shows where the drop gathers.
Pins over the level's limit are magenta. At the top, the slices show as their
loads along each TopMetal1 pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional
     - Shift
   * - ``crs_slice``
     - ``build/analysis/ir/crs_slice/ir_func.png``
     - ``build/analysis/ir/crs_slice/ir_shift.png``
   * - ``crs_top``
     - ``build/analysis/ir/crs_top/ir_func.png``
     - ``build/analysis/ir/crs_top/ir_shift.png``

Running the checks
------------------

``tools/analysis.mk`` holds the rules. Each reads the latest database of a
level (final, route, global route, clock tree, scan or placement, in that
order) and writes under ``build/analysis/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``ir-drop``
     - static drop of both rails at 1.25 times functional and shift power, at
       both levels, with the maps and ``ir_drop.txt`` tables
   * - ``flat-timing``
     - setup and hold with the top and the four slices linked flat, each
       level's own parasitics, in every mode at the slow and fast corners
   * - ``hold-area``
     - cell area of the hold cells as a share of the standard-cell area, under
       10%, at both levels: every cell named ``hold*`` by hold repair and
       every delay cell (``sg13g2_dly*``), which hold repair also makes of
       other buffers, less the stagger's delay line (``u_stagger.*``); the
       share by name alone is reported beside it
   * - ``outline-check``
     - utilization of the slice at the floorplan, 53% within three points,
       and the channels between slices, at most 40 um

Each target exits non-zero on a miss and on a step that cannot run. Each has a
``-selftest`` target that gives it a bad input and passes only if the check
fails: the slice fed from one TopMetal1 pin alone, doubled late delays, every
cell counted as a hold buffer, and a slice moved 20 um east or the banks taken
out of the floorplan.

Set ``IR_FUNC_ACTIVITY`` to change the default functional activity. Flat
timing propagates the clocks only when both levels have their clock trees,
because a built slice tree against an ideal top clock would show the slice's
insertion delay as skew.

What is not covered
-------------------

The slice's grid below its TopMetal1 pins counts only in the slice's own
run; at the top, current spreads between the pins only through the top's
straps. The top's shares of current along a pin are uniform, not the slice's
own current map. Dynamic drop and current density are not
checked.
