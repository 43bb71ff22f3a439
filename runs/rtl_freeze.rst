RTL freeze
==========

The RTL is frozen as it stands since commit 4870010, the last change to ``rtl/``.
The first whole sign-off (``signoff_first.rst``) and the routed layouts that followed asked for no RTL change: every miss since then was mended in the constraints, the flow or the floorplan.
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit message and in a run record.

The outline was fixed at the freeze by the derivation of the physical design document (section Outline) with the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - synthesized cells, NPRED = 10
     - 105,770 to 105,788 (``synthesis_npred.rst``)
   * - cell area, buffers removed, every flop as its scan flop
     - 2,791,892 um2
   * - RAM area, 12 + 6 RAMs
     - 2,059,100 um2
   * - core at 62% utilization, twice as wide as tall
     - 3,953.76 x 1,976.94 um (523 rows, 8,237 sites)
   * - die, with 10.08 um margins west and east and 34.02 um north and south
     - 3,973.92 x 2,044.98 um, 8.127 mm2
   * - utilization as drawn at the floorplan
     - 62.1%

Coverage at the freeze, from the sign-off run on route-9 (signoff-4): 100% of lines and branches, with two unreachable state codes excluded.
