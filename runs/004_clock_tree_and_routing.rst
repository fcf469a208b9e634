Clock tree, routing and finish
==============================

The stages after placement build the clock trees, repair timing at the slow and fast
corners in the functional and shift modes, route on Metal2 to Metal5, and add fillers,
the seal ring and metal fill to the GDS.

First route
-----------

With the two link bands of equal height, the SRAM above the first band came level with
the results SRAM, and the wires between the first band and the centre met in a corner.
Global routing ended with overflow beside free tracks, and detailed routing did not
converge (4,000 to 6,000 violations in each of the first five iterations). The
routability report pointed at the corner between link 1's SRAM and the results SRAM.

Fix: the height beside the SRAMs is now shared in proportion to the links each band
holds, so the band of links 0 and 1 is twice the height of link 2's band. The second
route cleared in seven iterations (582 violations, then none), with no antenna
violation and no wire in the keep-out.

Other fixes of that round
-------------------------

* The ``scan_en`` buffer tree had too slow a trunk; it is now built in at least two
  levels of large buffers and kept from later repair.
* A slew on an MBIST net at global route is now repaired there, with 10% margins.
* Signal pins of the ring moved to Metal5, the top signal layer.
* The forwarded ``dac_clk`` pin showed a false 4.5 ns setup miss after the tree; the
  constraints now time each of its edges from the ``adc_clk`` edge that makes it.

Figures
-------

From the flow's own reports of the second layout (three links, reset bypass as a kit
cell; ``build/flow2/reports``, not the sign-off figures):

==========================  ==============================
clock tree, slow corner     setup +0.852 ns, hold +0.198 ns
clock tree, fast corner     setup +5.156 ns, hold +0.100 ns
ADC capture clock pins      1.784 to 1.785 ns at the slow corner
routed components           182,414 (fillers included)
router violations           0
antenna violations          0
==========================  ==============================

Metal densities of the final GDS, measured by the project's own script over the seal ring, are
Activ 37.6%, GatPoly 16.5%, Metal1 40.1%, Metal2 34.3%, Metal3 47.9%, Metal4 50.7%,
Metal5 54.3%, TopMetal1 49.5% and TopMetal2 37.7%. The kit's density deck is judged
by the sign-off DRC run.
