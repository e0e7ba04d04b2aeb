signoff-13: make signoff of ae09ad4, stopped in the last ECO round
==================================================================

``make signoff`` of commit ae09ad4 in run signoff-11's clone and folder, at 8 threads, from 2026-12-24 02:42 UTC.
The commit changed only the ECO scripts against signoff-12's 39cb0de, so the run started at the first ECO round.
It aimed at signoff-12's two misses:

- A slow clock leaf, whose loads are all clock pins, got one ``sg13g2_buf_16`` at the centroid of all its loads in
  place of a buffer per slow pin. The first round buffered 14 leaves this way and 17 pins one by one.
- The shift round moved the farther half of the loads of every net within the load margin onto an ``sg13g2_buf_4``
  at their centroid. It split three nets, among them ``fanout16915`` of the ``scan_en`` tree (336.6 fF).

The first two rounds completed with no DRC and no antenna violation. The last round stopped in its setup repair:

.. code-block:: text

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -0.227 | -0.2 | -0.3 | 14 | u_engine\/u_bank2\/sram_address\[7\]$_DFFE_PN0P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: 6_eco.tcl, 69 GRT-0703
   make: *** [Makefile:264: signoff] Error 2

``repair_timing`` asked the incremental global route for a net's routing at a pin whose position its segments do
not reach. The cause was not found in this session. A likely candidate is a net that the round moved onto a new
buffer while its old routing was kept, since the change added buffers at load centroids where the earlier rounds
had placed them beside single pins. The head takes the change back, so its ECO rounds are again signoff-12's.
No sign-off ran.
