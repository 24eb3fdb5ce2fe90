Release 1.3 patches
===================

Release 1.3 adds a read-only ``REVISION`` register to the ring node of the top
(register 7) and of every slice (register 6), as a change in the metal and via
masks alone on the base layers of release 1.2. ``rtl/`` and ``tb/`` stay at
release 1.2, so that make rebuilds the release 1.2 layouts on which the change
is made, and ``tb/`` stays equal to the locked testbench. The change is kept
here as patches, which make applies to a copy in the order below.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - ``crs_revision_rtl.patch``
     - ``crs_pkg`` gets the register indices ``REG_TOP_REVISION`` and
       ``REG_SLICE_REVISION`` and the two fields of the value.
       ``crs_top_ring`` and ``crs_slice_ring`` count one register more and
       read ``REVISION`` in their read mux.
   * - ``crs_revision_tb.patch``
     - Written from the register's entry in the interface document, not from
       the RTL. The reads of indices that hold no register start above
       ``REVISION``, and every node reads ``REVISION``, writes it and reads it
       again. The writes to indices without a writable register stay as they
       are, because ``REVISION`` is not writable.
   * - ``crs_mutant_tb.patch``
     - Not part of the register. It adds a core reset pulse between two clock
       edges in capture mode at the end of the ``reset_core`` run, after which
       every replica register must read idle from the first edge. It catches
       a slice mutant that the release 1.2 bench let survive
       (``runs/mutant_repeat.rst``).

All are for ``patch -p1`` from the project's root.

Building from them
------------------

``make eco-source`` copies ``rtl/`` and ``tb/`` to ``build/eco/source/`` and
applies the patches with ``--forward --fuzz=0``, so a hunk that does not fit
release 1.2 exactly stops it. It also writes ``design.json`` and
``designs/crs_slice.json`` there, with their file lists pointing into the copy.
Only files whose content changed are replaced, so the stages after it are not
redone.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-synth``
     - The patched RTL synthesised as the flow does it, into
       ``build/eco/synth/slice/crs_slice.v`` and ``build/eco/synth/top/crs_top.v``
       (the top with the slices as black boxes). These are ``files.synth`` of
       ``signoff/crs_slice_eco.toml`` and ``signoff/crs_top_eco.toml``.
   * - ``eco-bench-top``
     - Bench, coverage and mutants of the patched top, in
       ``build/eco/signoff/crs_top.bench``.
   * - ``eco-bench-slice``
     - Bench of the patched slice, in ``build/eco/signoff/crs_slice.bench``.
   * - ``eco-bench-ci``
     - Both benches alone, as CI runs them.
   * - ``eco-bench-selftest``
     - The register test of the locked testbench on the patched RTL, and of
       the patched testbench on the RTL of release 1.2. Each must fail at
       every node with its own message and with no other failure.

The self-tests expect these failures, one a node:

.. code-block:: text

   read of no register 7 in node 0 returned 00001201
   REVISION (node 0 register 7) read a5c30f69, expected 00001201 under mask ffffffff
