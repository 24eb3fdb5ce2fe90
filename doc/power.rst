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

At the top, the slice views carry no power. Each slice instance is given the
total that the slice's own run found in the same mode, and the solver spreads
it over the instance's supply pins. The top's figure is therefore the drop from
the taps to the slices' pins, and the slice's figure the drop from its pins to
its cells.

Results
-------

The figures below come from ``make -f tools/analysis.mk ir-drop``, run on the
final (routed) databases of both levels, with extracted wires. The slice's
functional power is the workload's, from a sign-off run of that slice
database. The top's own cells have no workload figure yet and take the default
activity, so the top's functional figures are estimates.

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
     - 11.3 (workload)
     - 0.142
     - 0.125
     - 0.8
     - pass
   * - ``crs_slice``
     - shift
     - 26.0
     - 0.066
     - 0.067
     - 0.8
     - pass
   * - ``crs_top``
     - functional
     - 68.6 (top 23.5 estimated, slices 4 x 11.3)
     - 0.588
     - not solved
     - 1.2
     - fail
   * - ``crs_top``
     - shift
     - 116.3 (top 12.4, slices 4 x 26.0)
     - 1.257
     - not solved
     - 1.2
     - fail

Shift power is the higher in both levels, as the specification expected. With
the default activity in place of the workload, the slice's functional power was
41.3 mW and its drop 0.143%, so the default is about 3.7 times the workload
and safe to use where no workload figure exists.

The top's VSS grid is not joined to its taps. Its TopMetal1 pairs in the
channels stop at the slice row (from 3.2 to 34.7 um and from 844.6 to
1,032.6 um), while the VDD pairs run the full height. The south strip's VSS and
the TopMetal2 VSS straps over the slices are therefore cut off from the north
taps (PSM-9098, then PSM-0069).

On VDD, shift mode misses the top's share by 0.06 points. The worst drop is at
the pins of slices 0 and 3, the farthest from the middle taps, at 12.1 mV
before the factor of 1.25. The three taps on each edge feed the whole block
through the two outer TopMetal2 straps and the channel pairs, so more taps or
wider channel pairs would lower it.

The worst drop in a slice is 1.7 mV at 1.25 times functional power, at one
small group of cells. Its mean over all cells is 0.005%.

IR maps
-------

The check writes one PNG for each level and mode, with a panel for each rail
that was solved. Each cell pin is drawn at its place on the die in the colour
of its drop at 1.25 times power, from blue at 0 to red at the worst drop of
the map, so that a map far below the limit still shows where the drop gathers.
Pins over the level's limit are magenta. At the top, each slice shows as one point at its middle,
for the slice's pins as a whole.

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
     - cell area of the hold buffers (named ``hold*`` by hold repair) as a
       share of the standard-cell area, under 10%, at both levels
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

At the top a slice is an abstract view, whose supply pins take current but
have no resistance, and the slice's own run feeds those pins at nominal
voltage. The current that a slice's TopMetal1 straps carry between the top's
straps therefore counts in neither level. Dynamic drop and current density are not
checked.
