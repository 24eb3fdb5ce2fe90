Metal-only changes
==================

A metal-only change keeps a released part's base layers and changes its
metal and via masks alone. The sources in ``rtl/`` and ``tb/`` always
describe the part that the change makes, so the change's function is the
mainline's RTL. Its layout starts from the released part's final databases,
which are rebuilt from that release's own commit.

Release 1.3 was made this way on release 1.2's base layers. It added the
read-only ``REVISION`` register to every ring node, and its change now stands
in ``rtl/`` and ``tb/``. Release 1.3 itself is rebuilt from its release commit
by ``make release-1.3`` (see the README), not by the stage below.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``release-1.2-base``
     - Release 1.2's commit in a work tree under ``build/releases/1.2``, with
       both levels' layouts and the slice's views built there and held to
       ``views/start_digests.txt``. This is ``ECO_BASE``.
   * - ``eco-start``
     - The base's four final DEF and GDS checked against their digests
       before any change.
   * - ``eco-slice``, ``eco-top``
     - The change on each level's final database
       (``flow/eco/revision.tcl`` with the level's change list,
       ``flow/eco/slice_revision.tcl`` and ``flow/eco/top_revision.tcl``),
       into ``build/eco/flow_slice/final`` and ``build/eco/flow_top/final``.
       Spare cells are picked by ``flow/eco/pick_spares.py``.
   * - ``eco-slice-signoff``, ``eco-top-signoff``
     - Whole sign-off runs of the changed levels
       (``signoff/crs_slice_eco.toml``, ``signoff/crs_top_eco.toml``), whose
       ``frozen`` check compares each changed layout with the base's.
   * - ``eco-checks``, ``eco-late-checks``, ``eco-handoff``
     - The project's own checks and the hand-off views on the changed
       layouts, the mask list (``eco-masks``) and the ``REVISION`` read on
       the changed netlists (``revision-sim``).
   * - ``eco-layout-digests``
     - Digests of the changed layouts.

A later change replaces the two change lists with its own, names its base
release in ``ECO_BASE`` and the configurations' ``base`` variable, and gives
the base's digest list in ``ECO_BASE_DIGESTS``.
