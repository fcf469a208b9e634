Placement of the three-link chip
================================

The floorplan follows the plan: link SRAMs stacked in the west half around two logic
bands, candidate and results SRAMs in the east, the north-east keep-out, and density
caps of 64% on the bands. Core 1837.44 x 1837.08 um at 53.01% starting utilization;
die 2555.52 x 2562.84 um.

Three placements decided the method:

* Each link's logic fenced into its band (exclusive regions). Detailed placement failed
  on 8,377 cells, because clock and repair buffers join no region. Fences were dropped.
* No fences, caps left in place. The legalizer took the partial blockages as hard and
  emptied the bands: average displacement 133 um, HPWL +90%, WNS -37.9 ns.
* Caps kept for global placement, lifted while cells are legalized and checked, then
  put back. Displacement 2.0 um, HPWL +1%.

From the last run (``build/flow/reports/place_summary.rpt``)::

    wns max 0.000
    tns max 0.000
    worst slack max 0.926
    worst slack min -0.478
    Design area 1993645 um^2 59% utilization.

The worst setup paths lie in the scorer (candidate read to error), the link NCO
enables, the code-range multiplier, the candidate SRAM read register and the loop
unit's carrier rate and CORDIC. Hold is left for repair after the clock tree. The
output pads' slew limit of 1.2 ns is broken at the 10 pF board load (3.75 ns), as
expected; those pins are listed as macro pins in the sign-off configuration.

Not checked: whether each link's cells sit in its own band.
