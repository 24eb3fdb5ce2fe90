DRC of the top with the kit's extra rules
=========================================

The top's whole sign-off run leaves the kit's extra DRC rules out, as the
sign-off command allows over 10,000 cells, and an earlier attempt with them was
stopped after 63 minutes. ``signoff/crs_top_extra.toml`` takes the whole run's
configuration without that setting, and was run once on the final GDS, the one
that the top's whole run signed off, in the background beside the other runs:

.. code-block:: text

   signoff run signoff/crs_top_extra.toml --only drc --out build/signoff/crs_top_extra
   PASS  drc          3 of 3 items passed, 6511 s
         note: black boxes, not checked inside: crs_slice (passed in .../signoff/crs_slice/report.json)
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
         note: density was not checked

It took 108 minutes of wall time and 227 minutes of processor time; the
longest deck, the maximum rule set on one core, took 5,921 s and found 0
errors. Every report database of the run holds no marker. The slices were
black boxes here, since each passed its own whole run with the extra rules.
Density was not checked, as in the whole run.
