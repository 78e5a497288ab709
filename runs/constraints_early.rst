Constraints under the early sign-off run
========================================

The three constraint files were run through ``signoff run --early`` on the
placed DEF, which holds them to the specification's limits in both modes.
The first run failed the sdc check twice:

::

   fail derate/func: fakeram_256x128 -early -cell_check, fakeram_256x64 -early -cell_check,
        fakeregfile_64x64 -early -cell_check: the derate helps, by 10%
   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.4715] ns as written at SS)

An early derate below 1 on the memories' timing checks shortens their hold
requirement, so it was dropped, and the late one of 1.10 stays. The scan port
delays had stood in the functional file, where the specification gives scan
ports no budget. They moved to the layout file, which now takes the functional
file and frees the test pins. The second run then failed the constrained
check, because the functional mode left the scan inputs without a delay:

::

   fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], ...

The functional mode now holds ``scan_in`` at 0, as it holds ``scan_en`` and
``scan_mode``. The third run passed.

.. list-table::
   :header-rows: 1

   * - run
     - sdc
     - constrained
     - exceptions
   * - first
     - 18 of 21
     - 19 of 19
     - 3 of 3
   * - second
     - 21 of 21
     - 18 of 19
     - 3 of 3
   * - third
     - 21 of 21
     - 19 of 19
     - 3 of 3

Synthesis had shown an earlier fault of the layout file. With ``scan_mode``
timed against both clocks, the path from it through the reset bypass to
``reg_ack`` fell under the 943 ps crossing bound, less the 2,250 ps output
delay, and missed by over 1 ns. ``scan_mode`` is set before a test and held,
so the layout file gives it no delay, and ``scan_en`` counts from ``clk``
alone.

The last run was repeated with the project's own sign-off configuration on
the placed DEF with the memory register boxes, and passed again. The early run
leaves out slack, clock latencies and what each port delay counts from. Those
wait for the routed layout.
