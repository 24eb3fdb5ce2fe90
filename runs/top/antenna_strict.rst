Stricter antenna check of the top
=================================

The sign-off command's antenna check reads the router's database, in which the
slices are abstracts, and the kit's antenna deck counts a diode that only a
higher metal joins. Neither sees a long top wire into a slice's gate that only
Metal5 protects, which is how ``u_slice0/ring_in_valid`` and
``u_slice0/ring_in_data[3]`` broke the rule on earlier layouts (ratios of 284
and 297 at sign-off). ``make antenna-strict`` rewrites the kit's deck at run
time so that a diode counts only where it joins, and runs it once on the flat
GDS of the top with the slices' layouts merged in.

Run
---

``make antenna-strict`` on ``build/flow_top/final/crs_top.gds`` of the final
layout (the one of the top's whole sign-off run), 31 minutes 49 seconds on one
core:

.. code-block:: text

   antenna_summary: 31 rules checked, 0 markers

(``scripts/antenna_summary.py build/antenna_strict/antenna.lyrdb``, which
fails on a missing or unreadable report.)

The deck reports only the nets over a limit, not each net's ratio, so the worst
ratio into the slices is known only to lie under the rule's limit (200 for the
metal layers). The first attempt wrote no report, because the report path was
taken relative to the GDS's folder, and the script now fails when no report is
written.

The layout that passes has Metal4 kept out of the strips beside the outer
slices and no diode more than 40 um from the slice input that it guards.

Release 1.1
-----------

The top's layout changed in release 1.1, so ``make antenna-strict`` was run
again on the release build's top GDS (commit ``f2e3881``), from 22:31 to
23:00 UTC on one core, beside the release run's third stage:

.. code-block:: text

   antenna_summary: 31 rules checked, 0 markers

Release 1.2
-----------

``make antenna-strict`` ran on the development build's top GDS of release 1.2
from 03:43 to 04:16 UTC on 2026-12-21 (33 minutes on one core). That GDS has
the same SHA-256 (dates set to zero) as the release build's, which
``runs/release.rst`` lists:

.. code-block:: text

   antenna_summary: 31 rules checked, 0 markers

It ran again on the top GDS of a second clean build of commit ``c39ad67``,
whose digest is also the release's, from 06:18 to 06:39 UTC on 2026-12-21
(21 minutes on one core), with the same result:

.. code-block:: text

   antenna_summary: 31 rules checked, 0 markers
