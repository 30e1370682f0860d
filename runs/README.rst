Runs
====

Each run that decided something has a record in this folder. Figures come
from the RTL of commit fde1207 (the last change to rtl/ before these runs)
with the constraints and flow scripts of commit e2d27e3.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `First synthesis <synthesis-1.rst>`_
     - synthesis
     - met by the synthesis estimate
     - n/a
     - not timed
     - n/a
     - n/a
     - 1.463 and 1.201 of SRAM
   * - `First placement <placement-1.rst>`_
     - detailed placement, trial global route
     - -3.21
     - -965
     - not timed
     - 23,042 tracks on 11,484 gcell edges
     - not routed
     - 1.576 and 1.201 of SRAM

The placement picture ``placed.png`` is drawn from the placed DEF by
``scripts/draw_placement.py``: SRAMs grey, u_window yellow, u_lane0 and
u_lane1 green, u_timing cyan, u_carrier magenta, u_buffer blue, u_regs orange.
