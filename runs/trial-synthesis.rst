Trial synthesis and the interpolator length
===========================================

The requirements allow an interpolator of 3 to 5 taps and ask for the length
that brings the tile nearest its estimate of 27,000 cells. We synthesized the
tile at each length with Yosys (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc`` on the LVT SS libraries, the platform's dont-use
list applied), before scan, clock gates and repair.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - cell area (um2)
     - registers
   * - 3
     - 12,749
     - 1,945
     - 1,754
   * - 4
     - 15,072
     - 2,260
     - 1,894
   * - 5
     - 17,265
     - 2,569
     - 2,022

Every length is below the estimate, so we took five taps. With the flow's own
synthesis settings (``flow/config.mk``: no ABC inside ``synth``, an empty adder
map, LVT and SLVT) the tile comes to 20,438 cells, and 19,072 after placement
(run tile-5). The design stays about 30% under the estimate of 27,000 cells.
Nothing was added to reach it. The top's own logic is 19,450 cells after
synthesis (run top-3), against its estimate of 16,000, mainly because the two
tracking loops (about 4,300 cells each) pipeline an 8-way minimum and maximum
of the steering values for their clamp bounds.
