.. ===========================================================================
.. P7.rst  Clock gates on the scan enable
.. ===========================================================================

====================================
Run P7, clock gates on scan enable
====================================

The equivalence set-up showed that synthesis ties the test enable of every
clock gate it infers low. In shift mode such a gate stays closed when its
functional enable is low, so the chains behind it would not shift. The
floorplan check did not look at clock gates, and run P6 passed it with 441
of 457 gates cut off from ``scan_en``.

The scan swap now connects the test enable of every clock gate to
``scan_en``, and the floorplan check fails where a gate's test enable does
not reach the port through buffers. On the layout of run P6 the new check
reports::

    FAIL  clock_gate_test        441 of 457 clock gates without the scan enable

and on run P7 it passes with 0 of 457. The extra load on the scan enable
tree moved placed WNS at SS from +17.5 ps (P6, tied-off forwarding ages,
48,760 cells) to -8.8 ps on one path, within the 50 ps that placement is
allowed. Every lane stage of P6 lay between 814 and 911 ps.
