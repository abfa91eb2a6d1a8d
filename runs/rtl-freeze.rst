RTL freeze
==========

The RTL is frozen as it stands in ``rtl/`` at the commit that added this record.
Its files have not changed since commit ``e68b413``, and every run from tile-5 and
top-3 on was made from them. The floorplans fix the outlines that the sign-off
limits take up at freeze:

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - area
     - set by
   * - ``dbf_tile``
     - 72.900 x 72.900 um, square
     - 5,314.4 um2
     - ``flow/floorplan_tile.tcl`` at 58% starting utilization (tile-5)
   * - ``dbf_top``
     - 374.112 x 187.056 um, 2:1
     - 69,979.9 um2
     - ``flow/floorplan_top.tcl`` from the tile side (top-2)

The figures were read from ``build/dbf_tile/floorplan.odb`` and
``build/dbf_top/floorplan.odb`` (die area). A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit and in the
run record that follows it.
