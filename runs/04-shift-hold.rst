Run 04: hold of the scan paths in shift mode
============================================

Run 04 routed clean and met setup and hold in the functional mode, but the
shift mode, timed with the same routed wires, missed hold at both corners.
Repair had seen only the functional SDC, and the scan paths run straight
from one register's QN to the next one's SI.

.. code-block:: text

   routed: setup WNS 100.7 ps TNS 0.0 ps (slow), hold WNS 8.2 ps (fast) 26.6 ps (slow)
   shift:  setup WNS 411.3 ps TNS 0.0 ps (slow), hold WNS -17.1 ps (fast) -14.0 ps (slow)

Every stage after the tree now times four scenes: both modes at both corners.
The shift SDC is read as a second mode with scenes of its own, and each
repair sees all four.

.. list-table:: Routed, extracted by the layout tool
   :header-rows: 1

   * - Scene
     - Run 04 setup / hold (ps)
     - Run 05 setup / hold (ps)
   * - func, SS
     - +100.7 / +26.6
     - +119.0 / +31.2
   * - func, FF
     - +298.8 / +8.2
     - +306.5 / +8.9
   * - shift, SS
     - +411.3 / -14.0
     - +405.4 / +31.2
   * - shift, FF
     - +747.7 / -17.1
     - +743.2 / +8.9

The scan paths took about 1,550 delay cells, two fifths of all hold cells.
