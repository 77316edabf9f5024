r01: scan enable timed at the functional clock
==============================================

The first placement of ``vrf_bank_group`` read its functional constraints with ``scan_en`` left free, as the constraints allow for hold repair of the shift paths.
The partition's port budget then gave ``scan_en`` an input delay of 900 ps at the 1.25 ns clock, and its 3,370 loads (every SE pin and the clock gates) were timed as a full-speed path.

.. code-block:: text

   setup WNS -972.0 ps, TNS -925954.1 ps (slow), hold WNS 1.7 ps (fast)
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bank_3.u_sequencer.read_data[5]_reg
                      900.0  900.0 v input external delay
                            2128.9   data arrival time
                            -972.0   slack (VIOLATED)

Timing-driven repair had built the scan enable as a chain of 25 BUFx16f buffers, each serving the next, because nothing but slew bound it.
Scan shift runs at 100 MHz and the functional mode holds ``scan_en`` at 0, so no path needs it at 1.25 ns.

Fix: the flow reads the functional constraints as written, with ``scan_en`` held at 0 by case analysis.
Shift-mode hold repair is left for the clock tree stage, where the shift constraints are read on their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``scan_en`` free
     - ``scan_en`` at 0
   * - setup WNS, slow
     - -972.0 ps
     - +84.4 ps
   * - TNS, slow
     - -925,954 ps
     - 0
   * - worst path
     - ``scan_en`` to SE
     - ``credit_return[1]`` output

The placement was not rerun for this record: the second figure is the same database timed again with the functional case.
