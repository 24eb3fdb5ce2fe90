Global route: horizontal overflow beside the crossbar
=====================================================

The first full run of the slice's routing stages took the layer adjustments of
the closing notes for IHP at size (Metal2 0.65, Metal3 0.5, Metal4 and Metal5
0.15). Timing met, and the detailed route ended with no violation, but the
congestion report of the global route listed 16 gcell edges over their adjusted
capacity, each by one or two tracks:

.. list-table::
   :header-rows: 1

   * - Edge (um)
     - Capacity
     - Usage
   * - (1123.2, 403.2) to (1130.4, 410.4)
     - 20
     - 22
   * - (1144.8, 273.6) to (1152.0, 280.8)
     - 19
     - 20
   * - (1094.4, 352.8) to (1101.6, 360.0)
     - 20
     - 21
   * - 13 more, all between x = 1094 and 1332 um
     - 11 to 20
     - one over

Every listed edge was horizontal and lay in one patch, 270 to 450 um from the
south edge and under the third bank. The cells there are mostly the crossbar's
``sg13g2_a22oi_1`` muxes at about half the row density, so the demand comes from
the bank words crossing to every channel, not from crowding. The layers still
had free tracks at every listed edge.

Tries
-----

Each try was taken to global route on a copy of the build.

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over
     - Setup WNS at global route, slow (ns)
   * - None (Metal3 at 0.5)
     - 12 to 16
     - 0.332
   * - Routability-driven placement, target as given
     - 12
     - 0.332
   * - Routability-driven placement, demand target 0.8
     - 3
     - 0.036
   * - One site of padding beside each ``sg13g2_a22oi_1``
     - 7
     - 0.096
   * - Metal3 at 0.4
     - 1
     - 0.318
   * - Metal3 at 0.35
     - 1
     - 0.325
   * - Padding and Metal3 at 0.35
     - 2 to 3
     - 0.121
   * - Metal3 at 0.3
     - 0
     - 0.324

Fix
---

Metal3, the lower of the two horizontal signal layers, now keeps 70% of its
tracks for the global route. The placement is unchanged, and detailed routing
still ends clean within seconds.

The global route stage now deletes the congestion report before each route and
stops before it writes its database if the new report lists any edge. With
Metal3 at 0.5 it stopped as intended, on 9 edges of the current netlist. The
routing stage first routed globally again from the saved placement, which left 2
edges after the repair buffers of the stage before. It now keeps to the global
route stage's routes, which the database holds, so the gate and the detailed
route see the same routes.

The incremental route after the repairs reported the first route's congestion
markers again as its own, so the gate once stopped on an edge that the final
routes no longer had. The stage now drops those markers before the incremental
route. With Metal3 at 0.5 the gate still stopped, on 4 edges of the incremental
route itself.

Not checked: whether a lower Metal3 adjustment costs detailed route time on a
larger netlist. On this one the detailed route took seconds either way.
