Giske-CRS
=========

Giske-CRS is the code replica server of a GNSS acquisition chip in IHP SG13G2
at 117.5 MHz. Four hardened slices of eight channels each, with sixteen
512x32 code banks, emit 128 interpolated replica samples per cycle to the
correlator array. The specification gives the design and its budgets, the
interface and unit pages say what verification checks, and the integration
notes are for the chip team. Release 1.0 is signed off at both levels.

.. toctree::
   :maxdepth: 2

   spec
   interface
   units
   integration
   design_review
   constraints
   floorplan
   power
   verification
   release
