Release 2.0 trial at 833 ps
===========================

The patched 1.1 source was synthesised at 833 ps and taken through the 1.0
flow on the 1.0 floorplan (core 220.86 x 147.42 um, the memories at their 1.0
places, every pin taken from the 1.0 layout) to global route, by ``make
grade-groute`` with ``grade/settings.mk``. Synthesis took 42 s and the flow to
global route 2.5 minutes on 8 threads. The endpoints were grouped by unit and
class with ``scripts/timing_triage.py`` on the global-route reports at SS
(setup) and FF (hold), beside the same groups of the rebuilt 1.0 layout at
943 ps.

::

   Note: [FLOW-040] 45657 cells, 10029 of them registers, area 15467.5; the clock of 833 ps is
         missed by 16 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   place: 50585 cells, 10105 flops, 7.3% SLVT
   groute: slow setup -39.3 tns -21083.7, hold 18.6 tns 0.0, fast setup 129.6 tns 0.0, hold 4.9 tns 0.0 ps
   groute: 52096 cells, 10.8% SLVT, 52.9% utilisation

First run: the groups
---------------------

Every register-to-register group met 833 ps at global route. The synthesis
estimate of a 16 ps miss did not hold after placement and repair. The only
failing group was ``scan_en`` into the ``reg_clk`` flops of the register
block, 292 endpoints at -39.3 ps, which gave all of the total negative slack.

.. list-table:: Worst setup slack at SS at global route, by group (ps)
   :header-rows: 1

   * - class
     - from
     - to
     - 1.0 at 943 ps
     - 2.0 at 833 ps
   * - crossing
     - ``scan_en``
     - ``u_regs``
     - +11.3
     - -39.3
   * - register to register
     - ``u_interp_v``
     - ``u_interp_v``
     - +66.8
     - +16.6
   * - register to register
     - ``u_row_align``
     - ``u_interp_h``
     - +77.2
     - +19.3
   * - register to register
     - ``u_level_seq``
     - ``u_level_seq``
     - +51.4
     - +20.5
   * - register to register
     - ``u_rz_rotator``
     - ``u_rz_rotator``
     - +61.5
     - +25.4
   * - register to register
     - ``u_level_seq``
     - ``u_rz_rotator``
     - +59.9
     - +28.1
   * - register to register
     - ``u_rate_table``
     - ``u_rate_table``
     - +65.6
     - +28.6
   * - register to register
     - ``u_interp_v``
     - ``u_sad_cost``
     - above +62
     - +25.3
   * - register to register (cost loop)
     - ``u_sad_cost``
     - ``u_sad_cost``
     - +62.8
     - above +33.7
   * - clock-gate enable
     - ``ref_valid``
     - ``u_ref_loader.u_beat_gate``
     - above +62
     - +21.3
   * - input
     - ``ref_valid``, ``ref_data``
     - ``u_ref_loader``
     - above +62
     - +31.3, +33.7

The triage lists the 300 worst endpoints of each path group, so a group that
it does not list at 833 ps has more slack than the last one listed there
(+33.7 ps). No SRAM read path (macro to its read register or to the row
alignment), no ``cu_`` or ``res_`` port and no other clock-gate enable was
among them. Hold at FF was +4.9 ps at worst (``u_interp_v.window``), within the
4.4 ps margin that the repair keeps.

The cause of the one miss
-------------------------

::

   416.50  716.59 v input external delay
     0.00  716.59 v scan_en (in)
    24.77  741.36 v input213/Y (BUFx12f_ASAP7_75t_SL)
   ...
     3.01  827.98 v u_regs.live_rates[52]$_DFFE_PP_/SE (SDFHx2_ASAP7_75t_L)
   833.00  833.00   max_delay
   -44.29  788.71   library setup time
           -39.27   slack (VIOLATED)

The layout constraints give ``scan_en`` half a core period after the mean
clock arrival (300 ps), and its paths into the ``reg_clk`` flops fall under
the 833 ps bound of the configuration crossing, which ignores the clock
latency at the far end. That leaves 116 ps for a buffer tree to 292 flops,
against 171 ps at 943 ps. Sign-off never times these paths, since the
functional mode holds ``scan_en`` at 0 and shift mode at 1, so the repair was
spending buffers on a path that no mode checks. The grade's layout
constraints give ``scan_en`` into the ``reg_clk`` domain a bound of 5 ns, the
budget that a scan port has in shift mode.

Second run
----------

::

   place: 50489 cells, 10104 flops, 6.8% SLVT
   groute: slow setup 10.5 tns 0.0, hold 17.7 tns 0.0, fast setup 154.5 tns 0.0, hold 4.8 tns 0.0 ps
   groute: 51782 cells, 11.2% SLVT, 52.6% utilisation

.. list-table::
   :header-rows: 1

   * - at global route
     - first run
     - second run
   * - setup at SS, worst and total (ps)
     - -39.3, -21,083.7
     - +10.5, 0
   * - hold at FF (ps)
     - +4.9
     - +4.8
   * - cells, SLVT, utilisation
     - 52,096, 10.8%, 52.9%
     - 51,782, 11.2%, 52.6%
   * - worst register to register (ps)
     - +16.6 (``u_interp_v``)
     - +10.5 (``u_regs.cand_cycles``)
   * - cost loop (ps)
     - above +33.7
     - +28.5 (``best_v1y``)

Setup at global route was within 5% of the period with no overflow, so the
layout went on to detailed routing. No lever beyond the flow's own repair was
taken: the repair chose SLVT where a cell needed speed (11.2% of cells
against 9.0% at 1.0), utilisation stayed under 53%, and no path report called
for a move of a unit or an RTL change.

Not checked in this run: the SRAM read paths, the ``cu_`` and ``res_`` ports
and the clock-gate enables other than ``ref_valid`` were read only as absent
from the 300 worst endpoints of each group, not by a report of their own. The
record "Release 2.0 layout" gives them on the routed layout.
